Hand-off views
==============

Nukus-ULS goes to the chip as one hard block, ``nukus_uls``, 276.48 x 140.40 um. The chip places
it from its LEF abstract, times it from its Liberty models and merges its GDS. For timing of the
block alone, or flat timing of the chip, the final netlist, its SPEF and an SDC for each mode and
corner come with it. ``make views`` writes all of them from the final database of the last
ECO round. The abstract, the models and the early models are also committed in ``views/``, and
sign-off compares them with the ones that ``make views`` builds again (check ``rebuilt``).

The committed views were written from the final database of flow run 22 (second ECO round
run12_eco2), a clean build of commit ddce69c whose database equals flow runs 20 and 21 by MD5 sum,
with the generator at commit d007f5e. That generator times the models' output tables with the
block's wire, at 9,073 loads a port in a session of the output stages alone (section Output
tables); the abstract's body and the SDCs are those that every run since flow run 17 built, and
only their header lines name the new commit. These are release 1.2's views (commit 0da5901, tag
``v1.2``), which flow run 23 rebuilt byte for byte from a clean clone. Release 1.1's views (flow run 17's, generator at
a4bbabc, with lumped output tables) are at tag ``v1.1``, and release 1.0's at ``v1.0``. The
figures on this page are flow run 17's, read from its views, the logs of its view sessions and
its sign-off, or measured again on its final database, unless a sentence names another run or
the present views; figures of the models away from each port's own load and of the early models
are those of the present views (run record *Output tables from a session of the output
stages*). The models describe the port paths only, and the chip relies on the
block's sign-off for the paths inside.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``nukus_uls.gds``
     - the layout, with the cells and SRAMs merged
   * - ``nukus_uls.lef``
     - abstract with signal pins on M4 and M5 at the edges, supply pins on M8 and M9 and
       blockages on M1 to M7 (committed)
   * - ``nukus_uls.v``
     - final netlist without physical-only cells
   * - ``nukus_uls.spef``
     - parasitics of the routed block (one extraction, because the kit has one set of rules)
   * - ``nukus_uls_func_SS.sdc`` and the other five
     - constraints of each mode (func, shift) at each corner (SS, TT, FF)
   * - ``nukus_uls_func_SS.lib`` and the other five
     - timing model of each mode at each corner, with the latest clock-to-output delays and
       the output transitions at the pins, both timed with the block's wire, read as the
       ``-max`` library (committed)
   * - ``nukus_uls_func_SS_early.lib`` and the other five
     - early timing model of each mode at each corner, with the earliest clock-to-output
       delays, read as the ``-min`` library (committed)

Every committed view starts with a line that names its generator (``flow/views.tcl`` through
``make views``), the flow run and the commit of the generator and constraints. A view that is
rebuilt from the same database and the same commit is equal to the committed one, byte for byte.
Flow run 17's views name run12 and commit a4bbabc, the last change to the generator and the
constraints.

``make views`` reads the layout from ``VIEW_SOURCE``, which is the result folder of the last ECO
round unless given (``run12_eco2`` for ``FLOW_VARIANT=run12``). It never starts a flow step. For
flow run 17, for example:

.. code-block:: sh

   make -j4 views FLOW_VARIANT=run12

Each session uses one thread (``VIEW_THREADS``) and about 1.6 GB, the peak of a model session
of our own on flow run 17's database (41 s, 1.56 GB). Each model is written in two sessions, the
writer's and the wire session that times its output tables again (about 8 minutes, of which
about 280 s in its output stage session), and each early model follows in a session of about
45 s. ``make signoff`` builds the views six sessions at a time (``VIEW_JOBS``). ``make -j6
views`` on flow run 22's database took 12 minutes, the layout view's extraction included.

Abstract
--------

Signal pins lie on the edge of their interface, on the layer that runs to that edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 58 20

   * - Edge
     - Layer
     - Ports
     - Pins
   * - west
     - M4
     - ``mac_*``, ``clk_mac``, ``rst_mac_n``
     - 111
   * - north
     - M5
     - ``cfg_*``, ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - 111
   * - east
     - M4
     - ``tx_*``, ``clk_tx``, ``rst_tx_n``
     - 59
   * - south
     - M5
     - ``scan_*``
     - 34

The block routes signals on M1 to M7, so those layers are blocked over the whole die. M8 and M9
hold only the grid, and every shape there is a pin of its net. VDD and VSS each have 31 straps
of 0.4 um on M9, running north to south at a pitch of 8.73 um, and these are where the chip's
grid should land. On M8 each net also has the straps over the SRAMs and one small pad
(0.396 x 0.04 um) for every via stack under its M9 straps, about 7,000 shapes a net. The pads
make the file large (656 kB). They are pins rather than blockages so that the chip may route on
M8 over the block between them.

The threshold-voltage layers are not blocked. The chip's placer keeps cells off the block by its
outline.

Timing models
-------------

Each model is written by ``write_timing_model`` in a session that holds one corner's libraries,
the block's SPEF and the delivered SDC of that mode and corner without its ``set_driving_cell``.
With several corners loaded, the fast model would take the slow clock-to-output. With the
driver, its delay would enter every arc of the clock pins (up to 14.8 ps on clk_core at SS on
flow run 17) and hold at the chip would look better than it is. The writer also sets port loads
and derates aside, so the models carry no OCV margin and no load of the chip's.

Each functional model holds, for every clock pin, the earliest and latest insertion of that
clock at the block's registers and SRAMs (``min_clock_tree_path`` and ``max_clock_tree_path``).
Setup and hold at an input and the clock-to-output delay at an output count from the clock pin,
so they include the insertion. The reset inputs also have combinational arcs to the ready and
valid outputs that drop with them.

.. list-table:: Insertion in the functional models of flow run 17, second ECO round run12_eco2, flow at commit 7389cdb, generator and constraints at a4bbabc, rising edge (ps)
   :header-rows: 1

   * - Corner
     - clk_core
     - clk_cfg
     - clk_mac
     - clk_tx
   * - SS
     - 221.9 to 299.4
     - 275.1 to 292.1
     - 258.0 to 274.1
     - 247.0 to 270.6
   * - TT
     - 169.3 to 233.8
     - 203.1 to 216.2
     - 191.2 to 203.3
     - 182.5 to 202.6
   * - FF
     - 140.0 to 198.0
     - 161.0 to 171.8
     - 152.2 to 162.0
     - 145.4 to 164.1

The shift models have clk_scan on all four clock pins. Because it is one clock, the writer gives
every pin the insertion over all four trees (140.0 to 198.0 ps at FF, which is clk_core's range)
and the same arcs to every port. The model is true when the tester's clock reaches the four pins
from one point with equal delay, as the integration notes require.

Output tables
~~~~~~~~~~~~~

``write_timing_model`` times each output at the port's own load, the capacitance of the wire
between the driving buffer and the pin (the pin's ``capacitance``, 23.01 fF on ``scan_out[13]``),
and fills the rest of each delay and transition table from the buffer's own tables at a lumped
load. That leaves out the wire's resistance (2.5 kOhm on ``scan_out[13]``), so on release 1.1's
models a chip load of 10 fF behind the pin arrived up to 12.3 ps later than the model and one
of 40 fF up to 48.9 ps later (``scan_out[13]`` at FF), and the transition tables gave the
buffer's output slew, not the slower slew at the pin (63.8 against 129.6 ps on
``scan_out[13]`` at its own load at FF).

A second session of ``make views`` (the wire session) therefore times every entry of each
output's tables again on the final database with its SPEF. Under the model's conditions (no
drivers, input delays or derates, and a virtual clock on each reset that has an arc to an
output), it sets the rest of the entry's load on every output port, reads the SPEF again and
takes the latest arrival after the launching edge for the delay tables, the pin's slowest slew
for the transition tables, and the earliest arrival for the early model. The SPEF is read again
at each load because OpenSTA keeps the reduced model of a net from its first timing, with the
load of that time in it, and would otherwise time a new load without the wire.

Each table starts at the port's own load, below which no load at the chip can reach: the chip's
timing adds the pin's ``capacitance`` to the load it sees on the net, so the table is read at the
own load plus the chip's load. OpenSTA does so: with a chip netlist around the model and no
load on the net, it read ``scan_out[15]`` and ``scan_out[14]`` at their first entries, and
reported the pin's 15.746 fF in the net's total. From there the first loads step up as the
writer's index steps from its first load, with two more loads in each of the writer's steps, 19
loads in all (own load plus 0 to 90.72 fF for 115 outputs, and plus 0 to 725.76 fF for the two
driven by BUFx16f). The delay calculation (``dmp_ceff_elmore``) is not smooth in the load: the
arrivals step by up to about 7 ps where the calculator changes the effective load that it drives
behind the wire (2.4 ps between 42 and 43 fF added on ``cfg_bresp[0]`` at SS), some steps come
back within 0.2 fF, and single loads lie far off their neighbours (8.1 ps on ``scan_out[11]`` at
TT at 29.15 fF added alone). Every output is driven by one buffer with nothing else on its net,
and only the buffer's delay and the wire depend on the load, so the session writes a netlist of
the output stages alone (each buffer with its input as a port, the port's net and the port),
gives each buffer input its earliest and latest slews from the block, and times every port in a
second session (``flow/views_stage.tcl``) at 9,073 loads evenly spaced from its own load to the
end of its tables: 0.01 fF apart on 90.72 fF, 0.08 fF on the two BUFx16f outputs. That session
must give the block's arrivals within 0.002 ps and its slews within 0.01 ps at the 19 loads that
the block timed (FLW-0988; 0.0004 and 0.0013 ps on flow run 22's database at SS). The
calculation can also part between the two sessions at one load alone: on ``scan_out[14]`` at TT
on flow run 24's database both sessions built the same pi model from the same input slews to full
precision at 725.76003 fF added, yet their rising slews lay 0.025 ps apart there and agreed again
0.00004 fF higher. So the stage session also times each of the 19 loads 0.0001 fF below and
above, and a load where the two sessions disagree passes when those two figures bracket the
block's within the same agreement and the disagreement is at most a tenth of the table's
tolerance (0.02 ps on a delay, 0.1 ps on a transition). A stage session that models the stage
otherwise misses the block on both sides and stops: with every stage input slew raised by 0.1%
in a scratch copy of the generator, the session stopped on TT of flow run 24's database (run
record *Output tables from a session of the output stages*). The table keeps the stage session's figure at such a load. Each table
takes the 19 loads and then, wherever a delay lies more than 0.2 ps (a transition 1.0 ps) off the
line between two of its loads at a timed load, the load where it lies farthest off, until every
table lies within that of every timed load: 19 to 220 loads a port at SS, 19 to 171 at TT and 19
to 115 at FF, under a template for each number of loads (``wire_template_1_19`` and so on). The
tables follow the calculation as timed, falls with load included. A window or step narrower
than the spacing can lie between two timed loads, and across a step between neighbouring loads a
table reads a straight line. The first round on the block, at the own loads, must give the
writer's figures within 0.5 ps (FLW-0983), and an output net missing from the SPEF stops the
session (FLW-0986). On flow run 20's database the wire session raised the delay tables by up to
862 ps and the transition tables by up to 2,818 ps at the last load of ``scan_out[14]``
(BUFx16f, 734.5 fF at FF), far beyond any load that a chip puts on a block output. On
``scan_out[13]`` at FF the rising clock-to-output delay with 10 fF added is now 308.16 ps, where
release 1.1's table read 296.35 ps, and with 40 fF 377.07 ps against 330.83 ps (run records
*Output tables with the block's wire* and *Output tables from a session of the output
stages*).

Early models
~~~~~~~~~~~~

An arc of a Liberty model carries one delay. ``write_timing_model`` gives each clock-to-output
arc, and each combinational arc from a reset to the ready and valid outputs, the latest path to
its port. A hold check at the chip on a path that starts at a block output would take that
delay as the earliest, so ``make views`` also writes an early model beside each model, for
example ``nukus_uls_func_FF_early.lib`` beside ``nukus_uls_func_FF.lib``. The chip reads the
model as the ``-max`` library and the early model as the ``-min`` library of the same corner
(Integration notes, section Timing views).

The early model is the model with its library renamed (``nukus_uls_func_FF_early``) and the
delay tables of its clock-to-output and reset arcs replaced by the earliest arrivals that the
wire session timed at each of the table's loads. Cell, pins, clock tree arcs, setup and hold
arcs and output transitions are the model's. Each early model is written in a session of its
own under the model's conditions (one corner's libraries, the block's SPEF, the delivered SDC
without drivers, input delays, output loads and derates), which times the earliest and the
latest arrival at every output at its own load for each launching clock edge and output
transition. Each reset that has an arc gets a virtual clock of its own, so that its paths are
timed apart from the registers'. The session stops when its latest arrival differs from the
model's by more than 0.5 ps or its earliest from the wire session's (FLW-0969), when a delay
table does not start at the port's own load (FLW-0970), and when an earliest arrival lies above
the model's entry (FLW-0971).

Every output is driven by one buffer with nothing else on its net (115 BUFx2 and two BUFx16f),
so the earliest and the latest path differ only in that buffer's input slew. Before the wire
session, the early session moved each late table by the difference of the two arrivals at the
port's own load, changed along a straight line to the table's last load; release 1.1's early
models were made that way, and their figures are in the run record *Output load sweep on flow
run 17*.

Away from the port's own load the tables are read between their loads by straight lines, within
0.2 ps of the calculation at every load 0.01 fF apart. Timed with the SPEF read after the load was
set, on all 117 outputs of the func and the shift models at SS, TT and FF with 0, 10 and 40 fF
added (the output load check on flow run 22's database and the present views), the latest and
the earliest arrivals lay within 0.2 ps of the model and the early model. Those loads lie on the
stage session's grid. With the generator of 80040c2 (segments halved at their middles) the early
model of ``scan_out[15]`` at SS lay 0.58 ps late with 40 fF, and with the 19 loads of ac95e40 the
early models lay up to 1.0 ps late on three outputs. Release 1.1's lumped tables lay up to 12.3
ps (10 fF) and 48.9 ps (40 fF) below the latest arrivals at FF (run records *Output tables with
the block's wire*, *Output tables across the delay calculator's steps* and *Output tables from a
session of the output stages*).

A flat session in OpenSTA must read the SPEF again after it changes the load on a block output.
The pi model that OpenSTA reduced at the first timing is kept, and the new load is then either
lost or timed without the wire.

The input arcs need no early copy. For setup the writer takes, over the registers that an input
reaches, the largest latest data arrival less the capture clock plus the setup time, and for hold
the largest capture clock less the earliest data arrival plus the hold time. Both are already the
bounding values of their checks, and the Liberty check below compares them with sessions that
time setup on the latest and hold on the earliest paths. The clock tree arcs carry the earliest
and the latest insertion already.

.. list-table:: Earliest and latest arrival at the outputs, flow run 17, second ECO round run12_eco2, flow at commit 7389cdb, generator and constraints at a4bbabc, functional mode at FF, at each port's own load (ps)
   :header-rows: 1

   * - Paths
     - Earliest
     - Latest
     - Largest spread at one port and transition
   * - clk_mac to ``mac_*``
     - 206.3
     - 285.3
     - 60.5 (``mac_status_valid`` falling)
   * - clk_cfg to ``cfg_*``
     - 218.7
     - 312.2
     - 78.7 (``cfg_awready`` falling)
   * - clk_tx to ``tx_*``
     - 211.6
     - 272.1
     - 35.0 (``tx_valid`` falling)
   * - clk_core to ``scan_out*``
     - 205.2
     - 289.1
     - 20.2 (``scan_out[6]`` falling)
   * - ``rst_cfg_n`` to the ``cfg_*`` ready and valid outputs and ``cfg_irq``
     - 46.2
     - 117.1
     - 20.6 (``cfg_bvalid`` falling)
   * - ``rst_mac_n`` to ``mac_tready``, ``mac_req_valid`` and ``mac_status_valid``
     - 65.9
     - 96.4
     - 16.5 (``mac_status_valid`` falling)
   * - ``rst_tx_n`` to ``tx_valid``
     - 100.1
     - 106.9
     - 4.7 (``tx_valid`` falling)

The figures come from the log of the early session at FF (``early_func_FF.log`` beside the
views). Over all ports the early models lie below the models by up to 156.3 ps at SS, 106.9 ps at
TT and 78.7 ps at FF in the functional mode (``cfg_awready``), and by up to 64.2, 45.5 and
34.6 ps in the shift mode (``cfg_wready``).

Constraints
-----------

The project's SDCs count each port budget from the mean clock arrival at the registers. A helper
of the sign-off installation (``at_mean_arrival``) picks, at the corner of the session, the
register whose clock arrives nearest that mean, and names its clock pin as the budget's
reference. The delivered SDCs must not depend on that installation, so ``make views`` reads each
project SDC at each corner as sign-off does and writes it out again with the picked register
named. For clk_mac in the functional mode at SS, for example:

.. code-block:: tcl

   set clk_mac_reference [get_pins {u_mac_if.fifo_mem[7][66]$_DFFE_PP_/CLK}]
   set_input_delay -clock clk_mac -reference_pin $clk_mac_reference -max 1000 $mac_inputs

The pick changes with the corner (at TT it is ``u_mac_if.fifo_mem[6][47]``), which is why there
is an SDC for each corner. Every other line, the reasons for the exceptions included, is the
project's. The delivered SDCs also set every clock propagated, since the trees are built. The
registers that flow run 17's SDCs name are those that sign-off's timing of the same layout
picked, in both modes at all three corners.

The kit's ICG cells need one correction in OpenSTA. With scan_en held at 1 in shift mode, the
condition of the gate's falling clock arc (``(ENA) + (!ENA * SE)``) holds, and OpenSTA then
disables the gate's unconditional arc from CLK to GCLK. Only the falling edge passes, and the 1,549
registers and 13 SRAMs behind the five gates (flow run 17's netlist) lose their rising clock. The
view sessions therefore read the sequential libraries from a copy without that condition, as
sign-off does, and every register is clocked. Anyone who times shift mode in OpenSTA with the kit's
libraries needs the same copy.

Timing the block
----------------

At the chip, the model of the mode and corner stands for the block, and the chip's own SDC
drives its pins. The chip's tree must deliver each clock pin early by the block's insertion, so
that the block's registers are clocked with the chip's. The models give that insertion, and
the chip's timing counts it in every arc. clk_core and clk_cfg must arrive in phase, and in
shift mode the four clock pins must be driven from one point. The chip applies its
own derates to the model's arcs, as to any cell. Hold on paths that start at block outputs
needs the early model read as the ``-min`` library beside the model. Flat timing with the
block's netlist and SPEF (OpenSTA ``read_spef -path`` on the block's instance) does without
models and also takes each output's slew from its own path.

To time the block alone, read the kit's libraries of one corner (with the corrected sequential
libraries), the netlist, the SPEF and the SDC of that corner:

.. code-block:: tcl

   read_verilog nukus_uls.v
   link_design nukus_uls
   read_spef nukus_uls.spef
   read_sdc nukus_uls_func_SS.sdc
   report_checks -path_delay min_max

The SDCs read without a warning in OpenSTA on the final netlist.

Checks
------

``scripts/check_views.py`` compares the views with the final database they come from. It runs 16
OpenROAD and OpenSTA sessions with one thread each, three at a time unless ``--jobs`` says
otherwise. In flow run 17's ``make checks`` its sessions took about four minutes at ``--jobs 3``,
and on run 17's views alone it took 12 minutes at ``--jobs 1`` (1.8 GB). ``make checks`` runs it
on ``build/flow/views/VARIANT`` and ``VIEW_SOURCE``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - What is compared
   * - LEF
     - The abstract is read back by OpenROAD beside the database. Every port is a pin with the same
       direction and use, each signal pin lies on its edge and layer, VDD and VSS have shapes
       on M8 and M9 only, every supply shape of the database on M8 and M9 (vias' enclosures
       included) lies inside a pin shape of its net, no VDD and VSS pin shapes overlap, and
       the blockages are the whole die on M1 to M7 and nothing else.
   * - SDC
     - The file holds no ``source`` and nothing of the sign-off installation. For each mode and
       corner, the delivered SDC is read by OpenSTA alone on the final netlist and the
       project's SDC by OpenROAD on the database with the helper. The clock report, the
       constraints as ``write_sdc`` prints them, and the worst setup and hold slack from or to
       7 to 10 ports must be equal, and no warning may appear.
   * - shift Liberty
     - All four clock pins are clocks with an insertion, and each carries the same arcs, setup
       among them.
   * - functional Liberty
     - In a timing session on the database at the same corner, with the delivered SDC under the
       model's conditions (no drivers, loads or derates), the insertion of each clock, setup and
       hold of 11 inputs, clock to output of 11 outputs and the delay of three reset arcs
       (``rst_cfg_n`` to ``cfg_awready``, ``rst_mac_n`` to ``mac_tready``, ``rst_tx_n`` to
       ``tx_valid``) agree with the model within 0.5 ps.
   * - early Liberty
     - Each early model is read and compared with its model. The library must be the model's
       with ``_early`` added, and every pin, attribute, arc and table must be equal, except the
       delay tables of the clock-to-output and reset arcs, where every value must be at most the
       model's. For the functional early models the session above also takes the earliest
       arrival at the same 11 outputs and three reset arcs, and the early table at each port's
       own load must agree with it within 0.5 ps.
   * - Liberty away from the own load
     - ``make check-output-loads`` (part of ``make checks``) times all 117 outputs of each mode
       and corner with 0, 10 and 40 fF added, the SPEF read again at each load, and fails where
       a latest arrival lies more than 0.5 ps above the model or an earliest more than 0.5 ps
       below the early model (section Early models for the present figures).

Results on flow run 17, second ECO round run12_eco2, flow at commit 7389cdb, generator and
constraints at a4bbabc (``check_views.py --jobs 1`` on run 17's views, against the final database
of run12_eco2). On the views of generator ac95e40 (flow run 20's database),
``check_views.py --jobs 6`` passed with the same counts, every figure within 0.001 ps, and the
early models lowered by up to 156.3 ps (func, SS); sign-off's ``rebuilt`` passed 13 of 13 on
them at commit 3f05116. On the present views (generator 80040c2) it passed again in 2 min 58 s
with the same counts and every figure within 0.001 ps:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``check_views.py``
     - PASS. The LEF has 315 signal pins on their edges and layers, the 55,862 supply shapes on
       M8 and M9 lie inside pins, and the blockages are on M1 to M7. The six SDCs give 965 (func)
       and 942 (shift) constraints equal to the project's, and the 18 and 14 port slacks are
       equal to the 0.001 ps printed. The shift models have 485 equal arcs on each clock pin. The
       88 figures of each functional model agree with the session to within 0.001 ps. Each
       early model keeps every other entry of its model, and its 254 (func) or 936 (shift)
       delay tables lie below the model's, by up to 156.3 ps (func, SS). The 28 earliest
       arrivals of each functional early model agree with the session to within 0.001 ps.
   * - sign-off ``rebuilt``
     - PASS, 13 of 13 (LEF equal, no entry differs in the six models and the six early models),
       in flow run 18, the clean build of commit e6fcb3f, against the views that ``make views``
       built there from a clean clone. The same result came earlier from a partial sign-off on
       flow run 17 after its models were committed. Run 17's full sign-off had failed
       ``rebuilt`` (1 of 13), because the committed models were then release 1.0's.

Each part was seen to fail on a bad input, on the views of runs before the closing run:

- LEF: the abstract of the earlier views script, with supply pins on M9 only and blockages on
  every layer (no header, 43,908 supply shapes outside pins, blockages on M8, M9 and the
  threshold-voltage layers).
- SDC: the func SDC at SS with clk_mac's reference moved to another register (219 constraints
  differ and five port slacks by up to 4.7 ps), and the shift SDC at TT with the helper's
  ``source`` line put back.
- Liberty: a func model at SS written with the drivers (insertion 4 to 14 ps high, input checks
  up to 21 ps and clock to output up to 14 ps off, 71 mismatches), and a shift model at FF
  written with clk_scan on clk_core only (three clock pins are no clocks). Both also lack the
  header line. The reset arcs: a func model at SS with ``rst_cfg_n`` to ``cfg_awready`` raised
  by 5 ps.
- Liberty on the closing run: a copy of its views with the func model at SS written with the
  drivers (clock tree arcs 4.2 to 15.2 ps high) gave 856 mismatches. They were the missing
  header, 73 session figures (up to 15.3 ps, ``scan_out`` clock to output) and 782 entries of
  the early model at SS that no longer equal the model's.
- Early Liberty: one copy of the views with four faulty early models gave 32 mismatches. They
  were a func model at FF with one clock-to-output value of ``cfg_awready`` 1 ps above the
  model's, a func model at TT that is the model renamed (all 28 session figures off, by up to
  58.7 ps), a func model at SS without the reset arc of ``cfg_irq`` and with a hold value of
  ``cfg_wdata[31]`` raised by 3 ps, and a shift model at FF with the model's library name. A
  missing shift model at TT and one cut in half stop the check.
- Early model session (``flow/views.tcl``): a func model at FF with the clock-to-output of
  ``cfg_rdata[0]`` raised by 2 ps (FLW-0969, the latest arrival differs from the model), and a
  func SDC at FF whose hold false path from the resets names the ports itself, so the session
  keeps it (FLW-0968, no earliest arrival from ``rst_cfg_n``). The load check (FLW-0970) in its
  first form, a constant offset, stopped on run 11's real views at SS (0.53 ps on
  ``cfg_rvalid``). In its present form, a straight line checked halfway, it was seen to stop
  only with its limit lowered from 0.5 to 0.005 ps in a scratch copy, on run 11's func model
  at SS (``cfg_awready`` from ``rst_cfg_n``, 0.03 ps off the line). That straight line has
  since been replaced by the wire session's earliest arrivals, and FLW-0970 now stops an early
  session whose model's tables do not start at the own load (seen on release 1.1's func model
  at SS); FLW-0969 also stops on an earliest arrival off the wire session's (seen on a copy with
  ``cfg_awready``'s reset arc raised by 2 ps), and the first form of the wire session stopped the
  early session on ``scan_out[15]`` (run record *Output tables with the block's wire*).
- Liberty away from the own load: release 1.1's models, whose tables follow the lumped load
  (func at FF: 115 of 117 outputs more than 0.5 ps above the model with 10 fF added, 117 of 117
  with 40 fF).

Not checked: the GDS and the netlist are copies of the flow's files, judged by sign-off on the
database. The abstract has not been through a chip's place and route, and the models have not
been compared with flat timing at a chip. Only the ports listed in the script are compared in
timing, and the shift models only for their clock pins. The shift early models are compared with
their models only, and with timing only in their own generating session and in the output load
sweep. The output transitions of the early models are the latest paths' and are not checked
against the earliest paths, and the transition tables are not compared with timing away from the
own load. FLW-0983 has not been seen to fail; FLW-0988 was seen to fail on a small test block,
on flow run 22's database, and with the bracket on flow run 24's database with the stage input
slews raised by 0.1% (run record *Output tables from a session of the output stages*).
Away from each port's own load the delay tables of both modes are compared with timing on every
output at 10 and 40 fF added only, loads on the stage session's grid, with one delay calculator.
