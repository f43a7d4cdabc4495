Integration notes
=================

Nukus-ULS reaches the chip as one hard block, ``nukus_uls``, with a die of 276.48 x 140.40 um.
It takes trigger frames from the MAC on its west edge, is set up over AXI4-Lite from its north
edge, and sends I/Q samples to the RF front end from its east edge. Scan enters and leaves on the
south edge. This page describes release 1.4, whose layout flow run 28 built from a clean
checkout (final variant ``run12_vt``, the threshold swaps after the second ECO round). Every figure on the page
is that layout's, from its sign-off and from our own checks on it, and the committed hand-off
views were written from it (Hand-off views).

Pins
----

The pin regions are fixed by the pin placement script. Where each pin lands inside its region
follows from placement, and the LEF abstract gives it. Pins are minimum-width shapes at the die
edge, on M4 on the west and east edges and on M5 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 20 34 30 8 8

   * - Interface
     - Ports
     - Side
     - Layer
     - Count
   * - MAC stream
     - ``mac_*``, ``clk_mac``, ``rst_mac_n``
     - west, whole edge
     - M4
     - 111
   * - AXI4-Lite
     - ``cfg_*``
     - north, x = 22 to 100 um
     - M5
     - 107
   * - Core and register clocks and resets
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - north, x = 102 to 110 um
     - M5
     - 4
   * - RF
     - ``tx_*``, ``clk_tx``, ``rst_tx_n``
     - east, whole edge
     - M4
     - 59
   * - Scan and test
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - south, x = 0 to 138 um
     - M5
     - 34
   * - Supplies
     - ``VDD``, ``VSS``
     - 31 straps each, over the whole core height
     - M9
     - 62

The abstract obstructs M1 to M7 over the whole die, so the chip routes no signal across the
block. Its supply pins are the M9 straps and the M8 straps over the SRAMs. The Hand-off views
page lists every view.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Pin
     - Frequency
     - Source
     - Relation
   * - ``clk_core``
     - 1.0 GHz
     - system PLL
     - master
   * - ``clk_cfg``
     - 500 MHz
     - chip clock controller, clk_core divided by two
     - synchronous to clk_core, in phase at the pins, timed both ways
   * - ``clk_mac``
     - 400 MHz
     - MAC
     - asynchronous
   * - ``clk_tx``
     - 80 MHz
     - RF synthesizer
     - asynchronous, one sample a cycle
   * - ``clk_scan``
     - 100 MHz
     - tester
     - shift mode only, on all four clock pins

clk_cfg must reach its pin in phase with clk_core. Every rising edge of clk_cfg at its pin
falls on a rising edge of clk_core at its pin, with a 50% duty cycle. The block does not care
which of the two core edges the divider picks. It declares both clocks on their pins with no
source latency and times every path between them, through its two trees, as a one-period
(1.0 ns) path in each direction. The AXI4-Lite port is timed against clk_cfg itself, so the
fabric's end of it must run on the same divided clock.

The timing views hold only the port paths, so chip-level timing never sees the paths between
clk_cfg and clk_core inside the block again. The chip must deliver the two pins within the
skew that the block's margins on those paths leave:

.. list-table:: Margins between clk_cfg and clk_core (ps)
   :header-rows: 1

   * - Corner
     - cfg to core setup
     - cfg to core hold
     - core to cfg setup
     - core to cfg hold
     - clk_cfg may lag by
     - clk_cfg may lead by
   * - SS
     - 254.9
     - 104.8
     - 175.2
     - 89.6
     - 89.6
     - 104.8
   * - TT
     - 476.2
     - 60.4
     - 235.2
     - 59.1
     - 59.1
     - 60.4
   * - FF
     - 602.9
     - 31.7
     - 267.1
     - 40.8
     - 40.8
     - 31.7

A late clk_cfg uses up the setup of the cfg-to-core paths and the hold of the core-to-cfg paths,
and an early one uses up the other two. Over all three corners, clk_cfg may therefore reach its pin
at most 40.8 ps after clk_core (hold at FF, from the twiddle window's read data into the AXI read
data register) and at most 31.7 ps before it (hold at FF, from TX_LATENCY bit 2 into the
sequencer's release offset register). A chip tree aimed in phase has about 30 ps either way. The
setup paths between the two clocks have at least 175 ps, because the sequencer adds its own copy
of SIFS_SAMPLES and does not add the register's output into the release sum. These margins are
what is left after the block's own uncertainties. ``make clock-window`` measures them on the
final database with its extraction and the delivered functional SDC of each corner, one session a
corner, taking the worst slack over every path between the two clocks, scan inputs included. The
two pins sit side by side on the north edge, so that a balanced pair of chip trees can end there.

Clock insertion
---------------

The chip balances its trees against the insertion from each clock pin to the block's registers.
The block adds buffers at the roots of its three small trees so that all four match clk_core,
because clk_scan drives every tree in the shift mode. The latest clk_cfg register is clocked
2.2 ps before the latest clk_core register at SS, and the latest clk_mac register 6.7 ps after
it. In the shift mode clk_scan drives all four trees and reads 54.1 ps of skew and
320.7 ps of insertion at SS and 56.7 ps of skew at FF, within the 80 ps and 350 ps targets.

.. list-table:: Insertion from the clock pin, earliest to latest (mean), ps
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - clk_core
     - 266.6 to 314.0 (264.8)
     - 198.6 to 243.2 (201.7)
     - 159.6 to 207.2 (167.0)
   * - clk_cfg
     - 305.0 to 311.8 (289.2)
     - 224.5 to 231.0 (213.7)
     - 177.1 to 183.5 (169.4)
   * - clk_mac
     - 314.8 to 320.7 (297.3)
     - 231.9 to 237.4 (219.8)
     - 183.1 to 188.6 (174.4)
   * - clk_tx
     - 299.1 to 307.0 (283.4)
     - 221.9 to 228.6 (210.8)
     - 177.4 to 183.5 (168.9)
   * - clk_scan, shift mode
     - 266.6 to 320.7 (267.4)
     - 202.0 to 255.7 (203.1)
     - 165.7 to 222.5 (167.4)

Earliest and latest are late arrivals, with the 5% derate, at every register and SRAM clock
pin, from ``scripts/tree_report.tcl`` on the final database with its extraction.
The mean is sign-off's, midway between the early and late arrival and averaged over the clock's
registers, which is why it can lie below the earliest late arrival. Every port budget counts
from that mean. In the functional mode the port registers of each clock lie within 13.2 ps of
it at every corner, and in the shift mode within 32.1 ps of clk_scan's mean (sign-off clock
check). The Liberty views carry the block's trees as minimum and maximum clock tree path arcs
on each clock pin.

Port budgets
------------

An input delay is the time after the clock edge that the chip's path may take to bring data to
the pin, and an output delay is the time that the chip's path and its capturing flop need after
the pin. Both count from the mean arrival above, so a chip flop clocked at that moment gets the
whole budget. The minimum delays are 0, so the chip's inputs must hold past that edge, and its
flops fed by the block may need no hold beyond it. The block was timed with a BUFx4_ASAP7_75t_L
driving every input, clock pins included, and with the loads below on its outputs.

.. list-table::
   :header-rows: 1
   :widths: 18 22 20 14 14 12

   * - Interface
     - Ports
     - Clock (period, ps)
     - Input delay (ps)
     - Output delay (ps)
     - Load (fF)
   * - MAC stream
     - ``mac_*``
     - clk_mac (2,500)
     - 1,000
     - 1,000
     - 4
   * - AXI4-Lite
     - ``cfg_*``
     - clk_cfg (2,000)
     - 1,100
     - 1,100
     - 4
   * - RF
     - ``tx_*``
     - clk_tx (12,500)
     - 5,000
     - 5,000
     - 8
   * - Scan, functional mode
     - ``scan_in``, ``scan_out``
     - clk_core (1,000)
     - 500
     - 500
     - 4
   * - Every port, shift mode
     - all but the clocks, resets and test controls
     - clk_scan (10,000)
     - 2,000
     - 2,000
     - 4 (8 on ``tx_*``)

The scan ports carry no data in the functional mode. Their budget only keeps the chain ends
timed, and the chip may tie ``scan_in`` there. The resets have no budget because they are
asynchronous. Inside the block each reset pin reaches its registers within 1,000 ps, and each
ready and valid output follows its domain's reset pin within 1,000 ps. The timing constraints
page lists these bounds with their reasons.

Resets
------

Each domain has its own active-low reset (``rst_core_n``, ``rst_cfg_n``, ``rst_mac_n`` and
``rst_tx_n``). A reset asserts asynchronously at any time. The pin itself drops the domain's
ready and valid outputs, and a two-stage synchronizer in the domain gives every register its
reset, on the second edge of the domain's clock after the pin falls and again after it rises.
Registers take that reset synchronously, because the kit's scan flops have no reset pin, so a
domain's clock must run while its reset is asserted, and the reset must last at least three
cycles of that clock. No port accepts a transfer while the logic behind it is in reset, counted
from the assertion itself.

At power-up:

1. Start all four clocks, with clk_cfg in phase with clk_core, and hold scan_en and scan_mode
   low.
2. Hold all four resets low for at least three cycles of each one's own clock.
3. Release them in any order. The synchronized reset of a domain rises on the second edge of
   its clock after the pin rises.
4. Firmware waits for STATUS bit 0 (core out of reset), writes the twiddle table (256 words),
   the HE and EHT descriptor programs (low word, then high word, per entry) and the
   configuration registers, and then sets CTRL bit 0.

A table access is answered SLVERR while the core reset is asserted. An access in the first
cycle after a reset ends is accepted once the port's ready is high. For the MAC stream that is
after the flush handshake between the two halves of the MAC interface, a few clk_mac cycles
after the release.

Each reset can also be asserted alone, in the middle of traffic. The interface specification
(section Resets) states each case in full.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Reset
     - At the ports
     - Afterwards
   * - ``rst_core_n``
     - ``mac_tready`` falls at the assertion of ``rst_core_n`` and stays low until the flush of both halves is over. A response in flight is lost with no status. Table accesses are answered SLVERR.
     - Counters, interrupt status and performance registers are cleared, and TX_POWER returns to 0. The configuration registers and both tables keep their contents, so nothing needs loading again.
   * - ``rst_cfg_n``
     - The AXI ready and valid outputs and ``cfg_irq`` fall at the assertion. An access in progress gets no response.
     - The configuration registers are back at their reset values, so the block is disabled until firmware writes them again and sets CTRL bit 0. Counters and tables keep their contents.
   * - ``rst_mac_n``
     - ``mac_tready``, ``mac_req_valid`` and ``mac_status_valid`` fall at the assertion. A response in flight ends with the flushed status (0x04), delivered after the flush. Any other request or status not yet delivered is lost.
     - The MAC should start again at a packet head. The rest of a packet that the reset cut arrives as a new packet and is rejected.
   * - ``rst_tx_n``
     - ``tx_valid`` falls at the assertion. A response in flight is aborted and reported with the aborted status (0x03).
     - The next trigger is answered as usual.

Scan and test
-------------

In the functional mode scan_en and scan_mode must be held low. In the shift mode the tester
drives clk_scan into all four clock pins from one point with matched delays, and holds
scan_en, scan_mode and all four resets high. The shift-mode constraints put clk_scan on all
four pins at the same instant. The block's constraints treat scan_en and scan_mode as constants
in each mode and time no change of either, so the test controller should switch them only while
the clocks are stopped.

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]``, 868 or 869 flops each, with a lockup
latch at every change of clock tree. The scan flop (SDFHx1) has only an inverted output, so the
data inverts at every flop of a chain.

Power and IR drop
-----------------

The block's supply pins are its VDD and VSS straps on M9, 31 of each, 0.4 um wide and 8.73 um
apart, running north to south over the core (y = 2.15 to 138.25 um). The chip lands its grid on
them, for example from the Pad layer through V9, which the abstract leaves free over the block.

The specification limits the static drop to 2% of the supply on each rail. The drops of the
levels of a hierarchy add, so in the chip that limit is shared out between them. The block
claims 2% (14 mV at the typical 0.7 V) from its straps to every cell and SRAM pin, and the
chip's drop from its own supply to the straps belongs to the chip's share. Sign-off's drop
analysis fed every strap as an ideal source along its whole length, so the chip must reach
every strap of both nets, often enough along it that the drop on the strap stays within the
chip's share.

The block uses 0.84943% on VDD (5.95 mV), at an IFFT symbol bank, and 0.82329% on VSS
(5.76 mV), at the descriptor SRAM, at TT and at the power below. Both are within the block's
share.

Sign-off's power check reads 61.17 mW at TT in the functional mode. The activity comes from the
testbench's ``workload`` run (Verification, section Runs), an EHT TB PPDU on RU996 at EHT-MCS 13
with four data symbols, simulated on the final netlist without cell delays, so glitch power is
left out. The run lasts 136.2 us. It loads the twiddle table and the descriptor programs, takes
one trigger and sends one response, which fills 105.6 us of the run. The figure is the average
over that run. Even if all of the run's 8,329 nJ fell in the response, the response would
average 78.9 mW, so that bounds the power while symbols are being sent.

.. list-table:: Power on the workload, TT
   :header-rows: 1

   * - Part
     - Power (mW)
   * - SRAMs (estimate)
     - 32.7
   * - registers
     - 15.4
   * - clock network
     - 11.3
   * - other logic
     - 1.7
   * - total, with 2.0 mW of leakage
     - 61.17

Sign-off adds the specification's estimates (1.5 mW for each 256x32 and 2.5 mW for the 128x64)
to what the SRAMs' typical view gives, which makes 22.0 mW of the SRAMs' 32.7 mW.

Timing views
------------

``make views`` writes the hand-off views of the final layout. For chip-level timing the block is
the cell ``nukus_uls`` in two models for each mode and corner, read at that corner. The model
(``nukus_uls_func_FF.lib`` for the functional mode at FF, and likewise for the other five)
carries the latest delay from each clock pin and reset to each output and is read as the
``-max`` library. The early model (``nukus_uls_func_FF_early.lib`` and so on) carries the
earliest of those delays and is read as the ``-min`` library. Everything else in the two is the
same. The timer then takes setup from the model and hold from the early model. In OpenSTA, for
example:

.. code-block:: tcl

   define_corners SS TT FF
   read_liberty -corner FF -max nukus_uls_func_FF.lib
   read_liberty -corner FF -min nukus_uls_func_FF_early.lib

Read alone, the model serves both checks, and hold on a path that starts at a block output is
then optimistic by the spread between the latest and the earliest path to that output. The
Hand-off views page (section Early models) gives the spread of each interface and how exact the
early tables are.

As an example we timed a chip flop (DFFHQNx1_ASAP7_75t_R) that captures ``cfg_awready`` on
clk_cfg, with the committed views in the functional mode at FF, no wire between the two and no
chip tree. The flop's clock and the block's clk_cfg pin share one chip port with no input
transition. The arrival at the flop's D pin and the flop's hold slack in OpenSTA were:

.. list-table:: Hold from ``cfg_awready`` into a chip flop at FF (ps)
   :header-rows: 1

   * - Models read
     - Clocks
     - Earliest arrival at D
     - Hold slack
   * - model alone
     - ideal
     - 90.24
     - 81.60
   * - model as ``-max``, early model as ``-min``
     - ideal
     - 67.93
     - 59.29
   * - model alone
     - propagated
     - 251.86
     - 243.22
   * - model as ``-max``, early model as ``-min``
     - propagated
     - 229.55
     - 220.91

The early model takes 22.3 ps off the hold arrival here. The setup arrival (257.26 ps
propagated) is the same in both readings. With ideal clocks OpenSTA takes the block's registers
to be clocked at the ideal edge, so it subtracts the clock tree arc of the clock pin from the
clock-to-output delay, the earliest insertion for hold and the latest for setup (Hand-off views,
section Timing models). With propagated clocks the chip's tree must deliver the pin early by the
block's insertion (section Clock insertion), which this example leaves out, so its slacks are
large.

``nukus_uls.lef`` is the abstract for place and route and ``nukus_uls.gds`` the layout. The
models were written from each mode's SDC with propagated clocks, no source latency and no
driving cell, and they hold the port arcs and the block's own trees. They hold no internal path,
so the block's own setup and hold, the paths between clk_cfg and clk_core among them, do not
show in them.

For a flat check at the chip level, ``nukus_uls.v`` is read with ``nukus_uls.spef`` and the
delivered SDC of the mode and corner (Hand-off views, section Timing the block).

The models' output tables are timed with the block's wire between the driving buffer and the
pin, from each port's own load (its ``capacitance``) up. The delay tables hold the latest
arrival, the transition tables the slew at the pin, and the early models' delay tables the
earliest arrival. The Hand-off views page (sections Output tables and Early models) gives how
closely they follow flat timing and where they do not. In OpenSTA, read the SPEF again after any
change of the load on a block output, since the reduced model of the first timing is kept
otherwise.

Typical-only SRAM model
-----------------------

The kit's fakeram7 macros come with one typical Liberty view, and the block uses it at SS and FF
as well, with a 10% derate on the SRAM delays in its SDCs instead of the cells' 5%. These
figures rest on it and are estimates:

* setup and hold of every path into and out of the 14 SRAMs at SS and FF, inside the block,
* the SRAMs' share of the block's power (section Power and IR drop), and
* both drop figures, whose worst points lie at SRAMs.

The port arcs of the Liberty views pass no SRAM, because every port has a flop at the boundary.
The clock insertion figures count the SRAM clock pins, but only as loads of the tree.

Sign-off and open items
-----------------------

Sign-off of the delivered layout with the release bars gave SIGNOFF PASS with 30 checks passed
and none failed, and every own check of the layout passed beside it. The antenna check judged
nothing, because the kit has no antenna rules, and three checks (frozen, levels and faults) had
nothing to judge on this flat block. The run built the block from a clean checkout in one
``make signoff``, so it is the project's sign-off. The results that reach the chip are these:

.. list-table:: Sign-off
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - Setup and hold
     - Setup +22.2 ps at SS, +235.2 ps at TT and +267.1 ps at FF in the functional mode, and
       +4,268.6 ps at SS in the shift mode. Hold +17.5, +12.0 and +5.2 ps at SS, TT and FF in
       the functional mode, and +13.9, +6.8 and +4.1 ps in the shift mode.
   * - Clocks
     - Port registers near their clock's mean (section Clock insertion). Clock slew at most
       50.9 ps at TT (limit 60 ps).
   * - Slew and load
     - Worst slew 298.6 ps at SS (limit 320 ps), worst load 14.59 fF (limit 23.04 fF).
   * - Static IR drop
     - Within the block's 2% on each rail (section Power and IR drop).
   * - DRC
     - No violation in the windows checked.
   * - LVS
     - No short, and no open among 107,868 nets. Every one of the 317 ports is labeled on its pin.
   * - Crossings
     - 1,154 crossings, every one listed with its synchronizer or reason.
   * - Netlist against the RTL
     - All 101 compared outputs and 13,593 of 13,976 registers' next states proved equal, and no
       difference in 64 random runs of 20,000 cycles.
   * - Hand-off views
     - The LEF and all 12 Liberty files rebuilt equal to the committed views.

Some of these results are less than a full check:

* The DRC deck ran on 84 of the die's 420 windows, so the other 336 were not checked. It also
  leaves 59,305 markers unjudged, in 17 rules that the kit's stock blocks break too.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device, and it took the SRAMs as black boxes with their LEF pins.
* Sign-off's comparison of the final netlist with the RTL is not a full proof. 383 of its 42,652
  compare points rest on the random runs above, and gate-level simulation covers them on the
  testbench's runs. The project's own ``make prove-undecided`` proved all 383 (28 registers)
  equal to the RTL on the final netlist in the functional mode, each with the registers around
  it as cut points paired by name. The final netlist is proved equal to the synthesized one at
  every compare point. Both comparisons hold scan_en low and leave out the 16 scan outputs,
  which the scan shift simulation covers.
* The margins are small. The worst setup path at SS runs inside the LDPC encoder
  (``u_ldpc.out_state[1]`` to ``u_ldpc.fetch[55]``). The worst hold path at FF runs from
  ``u_mapper.pilot_pos[0][5]`` into the scan input of ``u_output.u_nco.sin_high_4[0]`` in the
  functional mode, and from the input ``mac_tdata[35]`` into ``u_mac_if.in_data[35]`` in the
  shift mode. Four cells carry a slower threshold flavour than the repair gave them, to mend
  hold on the routed layout (floorplan page, section Threshold swaps for hold). The views hold no
  internal path, so only a flat check at the chip sees the internal paths again.

The floorplan check reads 52.38% utilization, against 52% within one point.
