Hand-off views
==============

Nukus-ULS goes to the chip as one hard block, ``nukus_uls``, 276.48 x 140.40 um. The chip places
it from its LEF abstract, times it from its Liberty models and merges its GDS. For timing of the
block alone, or flat timing of the chip, the final netlist, its SPEF and an SDC for each mode and
corner come with it. ``make views`` writes all of them from the final layout, which is the
threshold swaps' variant after the second ECO round. The abstract, the models and the early
models are also committed in ``views/``, and sign-off compares them with the ones that
``make views`` builds again (check ``rebuilt``).

The committed views were written from the delivered block, the final layout of release 1.4
(``run12_vt``), which flow run 28 built from a clean checkout, rebuilding these files byte for
byte. Every figure on this page is of these views and that layout: read from the
views, from the logs of the sessions that wrote them and of the checks run on them, or measured
again on the same database. The models describe the port paths only, and the chip relies on the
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
``make views``), the flow variant and the commit of the generator and constraints. The committed
views name run12 and commit 4bdc3bd. A view that is rebuilt from the same database and the same
commit is equal to the committed one, byte for byte.

``make views`` reads the layout from ``VIEW_SOURCE``, which is the result folder of the final
layout unless given (``run12_vt`` for ``FLOW_VARIANT=run12``). It never starts a flow step:

.. code-block:: sh

   make -j4 views FLOW_VARIANT=run12

Each session uses one thread (``VIEW_THREADS``) and about 1.6 GB. A scratch model session at SS
on the final database took 51 s and peaked at 1.57 GB. Each model is written in two sessions,
the writer's and the wire session that times its output tables again (about 12 minutes together,
of which 356 to 374 s in the output stage session), and each early model follows in a session of
about 45 s. ``make signoff`` builds the views six sessions at a time (``VIEW_JOBS``). ``make -j6
views`` took about 15 minutes beside other jobs, the layout view's extraction included.

Abstract
--------

Signal pins lie on the edge of their interface, on the layer that runs to that edge (Integration
notes, section Pins).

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
driver, its delay would enter every arc of the clock pins and hold at the chip would look better
than it is. A functional model at SS written with the driver in a scratch session had clock tree
arcs 4.4 to 24.7 ps above the delivered model's, the most on clk_core. The writer also sets port
loads and derates aside, so the models carry no OCV margin and no load of the chip's.

Each functional model holds, for every clock pin, the earliest and latest insertion of that
clock at the block's registers and SRAMs (``min_clock_tree_path`` and ``max_clock_tree_path``).
Setup and hold at an input and the clock-to-output delay at an output count from the clock pin,
so they include the insertion. The reset inputs also have combinational arcs to the ready and
valid outputs that drop with them.

.. list-table:: Insertion in the functional models, rising edge (ps)
   :header-rows: 1

   * - Corner
     - clk_core
     - clk_cfg
     - clk_mac
     - clk_tx
   * - SS
     - 214.7 to 274.3
     - 275.1 to 292.1
     - 283.5 to 300.7
     - 271.5 to 287.6
   * - TT
     - 164.2 to 217.1
     - 203.5 to 216.5
     - 210.0 to 222.8
     - 202.4 to 214.3
   * - FF
     - 134.9 to 187.8
     - 161.6 to 172.3
     - 166.9 to 177.2
     - 162.5 to 172.3

These arrivals carry no derate, so they lie below the derated late arrivals of the integration
notes (section Clock insertion).

The shift models have clk_scan on all four clock pins. Because it is one clock, the writer gives
every pin the insertion over all four trees (134.9 to 187.8 ps at FF, which is clk_core's range)
and the same arcs to every port. The model is true when the tester's clock reaches the four pins
from one point with equal delay, as the integration notes require.

Output tables
~~~~~~~~~~~~~

``write_timing_model`` times each output at the port's own load, the capacitance of the wire
between the driving buffer and the pin (the pin's ``capacitance``, 19.58 fF on
``scan_out[13]``), and fills the rest of each delay and transition table from the buffer's own
tables at a lumped load. That leaves out the wire's resistance (2.1 kOhm on ``scan_out[13]``),
so with a load at the chip behind the pin such a table reads the arrival early, and its
transitions give the buffer's output slew, not the slower slew at the pin. The run record
*Output tables with the block's wire* measured the difference.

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
own load plus the chip's load. OpenSTA does so: with a chip netlist around the functional model
at FF and no load on the net, it read ``scan_out[15]`` at its first entry and reported the pin's
12.286 fF in the net's total. From there the first loads step up as the writer's index steps
from its first load, with two more loads in each of the writer's steps, 19 loads in all (own
load plus 0 to 90.72 fF for 116 outputs, and plus 0 to 725.76 fF for ``scan_out[3]``, the one
output driven by a BUFx16f). The delay calculation (``dmp_ceff_elmore``) is not smooth in the
load. The arrivals step where the calculator changes the effective load that it drives behind
the wire, and some steps come back within a fraction of a femtofarad. Every output is driven by
one buffer with nothing else on its net, and only the buffer's delay and the wire depend on the
load, so the session writes a netlist of the output stages alone (each buffer with its input as
a port, the port's net and the port), gives each buffer input its earliest and latest slews
from the block, and times every port in a second session (``flow/views_stage.tcl``) at 9,073
loads evenly spaced from its own load to the end of its tables: 0.01 fF apart on 90.72 fF,
0.08 fF on the BUFx16f output. That session must give the block's arrivals within 0.002 ps and
its slews within 0.01 ps at the 19 loads that the block timed (FLW-0988). On the delivered block
it gave them within 0.0006 ps and 0.0021 ps at worst over the three corners.

The calculation can also part between the two sessions at one load alone (the run record
*Output tables from a session of the output stages* shows such a load). So the stage session
also times each of the 19 loads 0.0001 fF below and above, and a load where the two sessions
disagree passes when those two figures bracket the block's within the same agreement and the
disagreement is at most a tenth of the table's tolerance (0.02 ps on a delay, 0.1 ps on a
transition). The table keeps the stage session's figure at such a load. No load of the
delivered block needed the bracket. A stage session that models the stage otherwise misses the
block on both sides and stops.

Each table takes the 19 loads and then, wherever a delay lies more than 0.2 ps (a transition
1.0 ps) off the line between two of its loads at a timed load, the load where it lies farthest
off, until every table lies within that of every timed load: 19 to 170 loads a port at SS, 19
to 167 at TT and 19 to 96 at FF, under a template for each number of loads
(``wire_template_1_19`` and so on). The tables follow the calculation as timed, falls with load
included. A window or step narrower than the spacing can lie between two timed loads, and across
a step between neighbouring loads a table reads a straight line. The largest steps between
neighbouring loads are these, the same in both modes:

.. list-table:: Largest step of the delay calculation between loads 0.01 fF apart
   :header-rows: 1

   * - Corner
     - Step (ps)
     - Where
   * - SS
     - 7.47
     - ``cfg_irq`` earliest fall, 89.00 to 89.01 fF added
   * - TT
     - 88.07
     - ``scan_out[1]`` latest fall, 85.02 to 85.03 fF added
   * - FF
     - 50.11
     - ``scan_out[7]`` latest fall, 65.33 to 65.34 fF added

A latest delay that lies below a smaller load's reads setup at the chip optimistic inside that
window. In the models such a fall is larger than 2 ps only on ``scan_out[1]`` at TT (88.07 ps at
85.07 fF added) and ``scan_out[7]`` at FF (50.08 ps at 65.35 fF added). Where an earliest delay
lay above the latest, the early model takes the latest (428 entries at SS, 321 at TT and 1,031
at FF, by up to 78.85 ps on ``scan_out[9]`` at 75.89 fF added at FF).

The first round on the block, at the own loads, must give the writer's figures within 0.5 ps
(FLW-0983), and an output net missing from the SPEF stops the session (FLW-0986). The wire
session raised the delay tables by up to 762.0 ps and the transition tables by up to 2,502.3 ps
at the last load of ``scan_out[3]`` (BUFx16f, 733.84 fF at FF), far beyond any load that a chip
puts on a block output.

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

Every output is driven by one buffer with nothing else on its net (116 BUFx2 and one BUFx16f),
so the earliest and the latest path differ only in that buffer's input slew.

Away from the port's own load the tables are read between their loads by straight lines, within
0.2 ps of the calculation at every load 0.01 fF apart. The output load check (section Checks)
times all 117 outputs of the func and the shift models at SS, TT and FF with 0, 10 and 40 fF
added, the SPEF read after the load was set. On the committed views the latest and the earliest
arrivals lay within 0.2 ps of the model and the early model. Those loads lie on the stage
session's grid.

A flat session in OpenSTA must read the SPEF again after it changes the load on a block output.
The pi model that OpenSTA reduced at the first timing is kept, and the new load is then either
lost or timed without the wire.

The input arcs need no early copy. For setup the writer takes, over the registers that an input
reaches, the largest latest data arrival less the capture clock plus the setup time, and for hold
the largest capture clock less the earliest data arrival plus the hold time. Both are already the
bounding values of their checks, and the Liberty check below compares them with sessions that
time setup on the latest and hold on the earliest paths. The clock tree arcs carry the earliest
and the latest insertion already.

.. list-table:: Earliest and latest arrival at the outputs, functional mode at FF, at each port's own load (ps)
   :header-rows: 1

   * - Paths
     - Earliest
     - Latest
     - Largest spread at one port and transition
   * - clk_mac to ``mac_*``
     - 219.47
     - 274.62
     - 29.80 (``mac_tready`` rising)
   * - clk_cfg to ``cfg_*``
     - 214.66
     - 267.31
     - 30.31 (``cfg_wready`` falling)
   * - clk_tx to ``tx_*``
     - 216.54
     - 270.55
     - 8.04 (``tx_q[6]`` rising)
   * - clk_core to ``scan_out*``
     - 204.75
     - 268.01
     - 12.88 (``scan_out[9]`` falling)
   * - ``rst_cfg_n`` to the ``cfg_*`` ready and valid outputs and ``cfg_irq``
     - 46.78
     - 64.18
     - 4.95 (``cfg_wready`` rising)
   * - ``rst_mac_n`` to ``mac_tready``, ``mac_req_valid`` and ``mac_status_valid``
     - 42.25
     - 73.08
     - 4.39 (``mac_req_valid`` rising)
   * - ``rst_core_n`` to ``mac_tready``
     - 63.12
     - 79.18
     - 3.25 (``mac_tready`` falling)
   * - ``rst_tx_n`` to ``tx_valid``
     - 48.35
     - 50.02
     - 1.24 (``tx_valid`` falling)

The figures come from the log of the early session at FF (``early_func_FF.log`` beside the
views). At each port's own load the early models lie below the models by up to 56.5 ps at SS,
40.4 ps at TT and 30.3 ps at FF, in both modes on ``cfg_wready`` falling. Over every load of the
tables the largest gap at SS is on the same port, and at TT and FF it lies in the windows of the
steps above (100.74 ps on ``scan_out[1]`` at TT and 59.82 ps on ``scan_out[7]`` at FF).

Constraints
-----------

The project's SDCs count each port budget from the mean clock arrival at the registers. A helper
of the sign-off installation (``at_mean_arrival``) picks, at the corner of the session, the
register whose clock arrives nearest that mean, and names its clock pin as the budget's
reference. The delivered SDCs must not depend on that installation, so ``make views`` reads each
project SDC at each corner as sign-off does and writes it out again with the picked register
named. For clk_mac in the functional mode at SS, for example:

.. code-block:: tcl

   set clk_mac_reference [get_pins {u_mac_if.fifo_mem[1][22]$_DFFE_PP_/CLK}]
   set_input_delay -clock clk_mac -reference_pin $clk_mac_reference -max 1000 $mac_inputs

The pick changes with the corner (at TT it is ``u_mac_if.fifo_mem[2][22]``), which is why there
is an SDC for each corner. Every other line, the reasons for the exceptions included, is the
project's. The delivered SDCs also set every clock propagated, since the trees are built. The
views check (section Checks) reads the project's SDCs with the helper on the final database and
finds the delivered constraints, the named registers included, equal in both modes at all three
corners.

The kit's ICG cells need one correction in OpenSTA. With scan_en held at 1 in shift mode, the
condition of the gate's falling clock arc (``(ENA) + (!ENA * SE)``) holds, and OpenSTA then
disables the gate's unconditional arc from CLK to GCLK. Only the falling edge passes, and the
1,547 flops, three lockup latches and 13 SRAMs behind the five gates lose their rising clock. The
view sessions therefore read the sequential libraries from a copy without that condition, as
sign-off does, and every register is clocked. Anyone who times shift mode in OpenSTA with the
kit's libraries needs the same copy.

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
otherwise. ``make checks`` runs it on ``build/flow/views/VARIANT`` and ``VIEW_SOURCE``. On the
committed views, in ``make checks`` beside sign-off with the release bars, it took about five
minutes at ``--jobs 3``.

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
       below the early model (section Early models for the figures).

Results on the committed views against the final database:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Result
   * - ``check_views.py``
     - PASS. The LEF has 315 signal pins on their edges and layers, the 55,862 supply shapes on
       M8 and M9 lie inside pins, and the blockages are on M1 to M7. The six SDCs give 966 (func)
       and 942 (shift) constraints equal to the project's, and the 18 and 14 port slacks are
       equal to the 0.001 ps printed. The shift models have 485 equal arcs on each clock pin. The
       88 figures of each functional model agree with the session to within 0.001 ps. Each
       early model keeps every other entry of its model, and its 256 (func) or 936 (shift)
       delay tables lie below the model's, by up to 56.55 ps at SS, 100.74 ps at TT and
       59.82 ps at FF. The 28 earliest arrivals of each functional early model agree with the
       session to within 0.001 ps.
   * - ``make check-output-loads``
     - PASS, all 117 outputs of the six models within 0.19 ps of the model and the early model
       at 0, 10 and 40 fF added.
   * - sign-off ``rebuilt``
     - PASS, 13 of 13 (LEF equal, no entry differs in the six models and the six early models)
       in sign-off with the release bars, against the views that ``make views`` built on the
       same database.

Each part of the checks was seen to fail on a faulty input made from the views of earlier
layouts, up to flow run 24. No figure above rests on these, and none was repeated on the
committed views:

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
  by 5 ps. A copy of earlier views with the func model at SS written with the drivers (clock
  tree arcs 4.2 to 15.2 ps high) gave 856 mismatches: the missing header, 73 session figures
  (up to 15.3 ps, ``scan_out`` clock to output) and 782 entries of the early model at SS that
  no longer equal the model's.
- Early Liberty: one copy of earlier views with four faulty early models gave 32 mismatches.
  They were a func model at FF with one clock-to-output value of ``cfg_awready`` 1 ps above the
  model's, a func model at TT that is the model renamed (all 28 session figures off, by up to
  58.7 ps), a func model at SS without the reset arc of ``cfg_irq`` and with a hold value of
  ``cfg_wdata[31]`` raised by 3 ps, and a shift model at FF with the model's library name. A
  missing shift model at TT and one cut in half stop the check.
- Early model session (``flow/views.tcl``): a func model at FF with the clock-to-output of
  ``cfg_rdata[0]`` raised by 2 ps (FLW-0969, the latest arrival differs from the model), and a
  func SDC at FF whose hold false path from the resets names the ports itself, so the session
  keeps it (FLW-0968, no earliest arrival from ``rst_cfg_n``). FLW-0970 stopped an early
  session whose model's tables did not start at the own load, and FLW-0969 one with an earliest
  arrival off the wire session's (a copy with ``cfg_awready``'s reset arc raised by 2 ps), as
  described in the run record *Output tables with the block's wire*.
- Output stage session: FLW-0988 stopped on a small test block, and with every stage input slew
  raised by 0.1% in a scratch copy of the generator, also where the bracket applies (run record
  *Output tables from a session of the output stages*).
- Liberty away from the own load: models whose tables follow the lumped load, as the writer
  leaves them (func at FF: 115 of 117 outputs more than 0.5 ps above the model with 10 fF
  added, 117 of 117 with 40 fF).

Not checked: the GDS and the netlist are copies of the flow's files, judged by sign-off on the
database. The abstract has not been through a chip's place and route, and the models have not
been compared with flat timing at a chip. Only the ports listed in the script are compared in
timing, and the shift models only for their clock pins. The shift early models are compared with
their models only, and with timing only in their own generating session and in the output load
check. The output transitions of the early models are the latest paths' and are not checked
against the earliest paths, and the transition tables are not compared with timing away from the
own load. FLW-0983 has not been seen to fail. Away from each port's own load the delay tables of
both modes are compared with timing on every output at 10 and 40 fF added only, loads on the
stage session's grid, with one delay calculator.
