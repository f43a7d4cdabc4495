Nukus-ULS floorplan, power grid and clocking
============================================

Nukus-ULS is one flat ASAP7 block, 2:1 and long from west to east, so that samples flow the
same way as the die. The MAC stream enters on the west edge, the AXI4-Lite port sits on the
north edge over the register file, and the I/Q samples leave on the east edge. The 13 256x32
SRAMs of the IFFT take two rows along the north and south core edges of the eastern half, and
the butterfly engine sits in the band between them. This document derives the outline, the
macro rows, the pins, the power grid and the clock plan, and states what the flow checks.

Outline
-------

The outline follows from the measured area of the frozen design at 52% utilization. Flow run 8
(the frozen RTL) had 14,377 um2 of standard cells after global routing, with taps, scan flops,
the clock trees and the repair buffers in, and the 14 SRAMs take 4,926 um2 (13 x 8.36 x 42.0
plus 16.72 x 21.6). The timing ECO and detailed routing add little to that.

.. list-table:: Area budget
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - Standard cells after global routing
     - 14,377
     - flow run 8
   * - 13 fakeram7_256x32 and one fakeram7_128x64
     - 4,926
     - macro outlines
   * - Core at 52%
     - 37,121
     - (cells + macros) / 0.52

A 2:1 core of that area is 272.5 x 136.2 um. We round the height down to 136.08 um (504 rows
of 0.27 um), which puts the top edge at 138.24 um on the M4 track pitch (0.048 um), so that the
north row's pins land on tracks, and the width to 272.16 um (5,040 sites of 0.054 um). The core
is then 37,035 um2, or 52.1% with run 8's cells. A 2.16 um ring around it carries the pins, so
the die is 276.48 x 140.40 um (38,818 um2). The height also has to hold the macro stack, two
42 um rows and a band of at least 18 um for the butterfly engine, 102 um in all, and the band
comes out at 52.1 um.

The first outline (280.80 x 142.56 um die) was sized from the first synthesis with an estimate
for the tree and repair, and flow run 7 came out at 50.2% on it. The flow's floorplan check
holds the final database to 52% within one point, with filler cells left out.

Macro rows
----------

Each fakeram7_256x32 is 8.36 x 42 um with every signal pin on its west edge, on M4. The banks
stand in back-to-back pairs: the west macro of a pair is placed R0 with its pins facing west,
and its partner is mirrored (MY) with its pins facing east. The pin edges of neighbouring
pairs face one channel, which carries the bank registers (address, write data, enables and
the read register) of both macros.

.. list-table:: Macro rows, west to east
   :header-rows: 1

   * - Row
     - Macros
     - Length
   * - North, flush with the core's north edge
     - set 0 banks 0 to 3, set 1 banks 0 and 1, twiddle table
     - 7 x 8.36 + 3 x 18.2 = 113.1 um
   * - South, flush with the core's south edge
     - set 1 banks 2 and 3, set 2 banks 0 to 3
     - 6 x 8.36 + 2 x 18.2 = 86.6 um

Both rows start at the same x, 24 um plus the north row's length short of the core's east
edge, which leaves the output unit its region on the east side. The west macro of each row
faces the mapper's region and the east macro of the south row faces the output region, so
those pin edges need no channel of their own. The twiddle table closes the north row, placed
R0, and shares the last channel with set 1's bank 1.

The channels are 18.2 um wide. The tap step stops rows 2 um short of a macro and the row
ends snap to the 0.054 um site grid, so a channel row is at least 14.1 um long. It holds an end
cap at each end and a tap (taps stand at most 25 um apart, inside the kit's 30 um rule). With
18 um channels the rows came out at 13.93 um. Each channel holds about 150 bank registers and
their buffers, roughly 150 um2 in a 764 um2 channel. A soft placement blockage 5 um deep covers each channel's mouth in the band,
so that the placer keeps unrelated logic out of the way of the buses that leave the channel.

The descriptor SRAM (fakeram7_128x64, 16.72 x 21.6 um) stands about 50 um from the west core
edge, where two M9 straps of each net cross it (see Power grid), with its top 20 um under the
north edge. The register file takes the strip above it, under
the AXI pins, and its pins face west, toward the sequencer and the parser.

Pins
----

.. list-table:: Pin sides
   :header-rows: 1

   * - Interface
     - Ports
     - Side
     - Count
   * - MAC stream
     - ``mac_*``, ``clk_mac``, ``rst_mac_n``
     - west, whole edge
     - 111
   * - AXI4-Lite
     - ``cfg_*``
     - north, 8% to 36% of the width
     - 107
   * - Core and cfg clocks and resets
     - ``clk_core``, ``clk_cfg``, ``rst_core_n``, ``rst_cfg_n``
     - north, next to the AXI pins
     - 4
   * - RF
     - ``tx_*``, ``clk_tx``, ``rst_tx_n``
     - east, whole edge
     - 59
   * - Scan
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``
     - south, west half
     - 34

Pins are on M4 on the west and east edges and on M5 on the north and south edges. The two
synchronous clocks enter side by side, so that their trees start from one place.

Port timing
-----------

Every budget counts from the mean clock arrival at the port registers, so the delay added at
the roots of the small trees costs the ports nothing.

.. list-table:: Port budgets
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Driver
     - Load (fF)
   * - MAC stream
     - clk_mac (2,500 ps)
     - 1,000
     - 1,000
     - BUFx4_ASAP7_75t_L
     - 4
   * - AXI4-Lite
     - clk_cfg (2,000 ps)
     - 1,100
     - 1,100
     - BUFx4_ASAP7_75t_L
     - 4
   * - RF
     - clk_tx (12,500 ps)
     - 5,000
     - 5,000
     - BUFx4_ASAP7_75t_L
     - 8
   * - Scan, functional mode
     - clk_core (1,000 ps)
     - 500
     - 500
     - BUFx4_ASAP7_75t_L
     - 4
   * - Every port, shift mode
     - clk_scan (10,000 ps)
     - 2,000
     - 2,000
     - BUFx4_ASAP7_75t_L
     - 4 (8 on ``tx_*``)

Minimum delays are 0 ps. The drivers are the buffers a neighbouring block would put on its
outputs, and the loads are a short wire and a few gate inputs at the neighbour (the RF timing
unit sits farther away, so its load is doubled). The clock ports get the same driver.

Power grid
----------

The cells' rails are on M1 and M2. Straps run on M9 (vertical) over the whole core and on M8
(horizontal) over the SRAMs. M3 to M7 carry no straps and are left to the signals.

.. list-table:: Grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Connects to
   * - M1, M2
     - horizontal rails
     - 0.018
     - 0.54 per net
     - each other
   * - M8, over the symbol banks and the twiddle table only
     - horizontal
     - 1.6
     - 8.4
     - SRAM M4 pins, M9
   * - M9
     - vertical
     - 0.4
     - 8.73
     - M2 rails, SRAM M4 pins, M8 (block pins)

The M9 straps are the block's supply pins, and the chip grid lands along them, so the drop
that this block accounts for starts at its M9 straps. At each crossing of an M9 strap with a
rail, a stack runs down to M2. Every rail must get such a stack, and that is why M8 stays off
the rows. Over the rows an M8 strap cuts off the rails of the other net next to it, because
their stacks can't pass it, and with no straps on M3 to M7 nothing else joins those rails to
the grid (pdngen stops with PDN-0179).

The SRAMs' supply pins are horizontal M4 bars across each macro, 0.768 um apart per net. The
M9 straps reach them by stacks wherever they cross, and so do the M8 straps over the macros.
The M9 pitch is a quarter of the period of a bank pair and its channel, (2 x 8.36 + 18.2) / 4 =
8.73 um, and the first VDD strap starts 2 um into the westmost bank of the north row. A VDD and
a VSS strap (0.4 um wide, 1.0 um apart) then cross every 8.36 um bank at the same place, and
each channel gets two pairs. All via arrays use a cut pitch of 0.114 um, because pdngen's
default arrays break the deck's cut spacing on V6 (45 nm) and V8 (57 nm). The M4 bars and the M8
straps run the same way, so a stack over their whole overlap would leave M7 pads as wide as the
macro, over the deck's 640 nm limit for M7 (run 7 had 542 of them). Their arrays take four
columns at most, and pdngen then places several narrow arrays along each overlap.

The drop is set by the rails and the stacks. We take about 30 mW for the logic (12,700 flops
with their share of the clock at about 2 uW each, and a tenth of the other cells switching every
cycle at about 1 fF) over the 33,300 um2 outside the macros, which is 1.3 uA per um2 at 0.7 V. A
VDD rail serves one row height (0.27 um), so it carries 0.35 uA per um. The M1 and M2 rails
together have about 28 ohm per um, and with stacks 8.73 um apart the worst point is 4.4 um
from one, so the rail drops 0.35e-6 x 28 x 4.4^2 / 2 = 0.1 mV. A stack feeds 8.73 um of rail
(3 uA) through seven cut layers of three cuts each (about 27 ohm), another 0.1 mV. Each 256x32
SRAM draws 1.5 mW (2.1 mA) and the 128x64 2.5 mW, over 27 stacks per net from each crossing M9
strap and more from the M8 straps, under 1 mV. The total stays under 0.2% of 0.7 V against the
specification's 2%, with margin for the SRAMs' clock power (2.7 mW each at 1 GHz with a free
clock, which the gating of idle sets avoids). The straps take 9% of the vertical tracks of M3
to M7 under them, at the stacks.

That estimate missed twice over. Sign-off's power run on the workload of flow run 7 read
60.1 mW at TT, twice the 30 mW assumed, and its drop analysis, fed over all the M9 straps, read
1.77% on VDD and 2.14% on VSS, both at the descriptor SRAM rather than in the rows. The worst
point lies on that macro's own supply pins, a part of the path that the estimate above counts
only as a number of stacks.

The cause was the M8 straps over the descriptor. A stack from an M4 bar to M9 must pass M8, so
it fits only where no M8 strap of either net lies over the bar. Of the macro's 28 VSS bars,
four had a stack under each crossing M9 strap, all in the gaps between the M8 straps, and the
bars under a VSS M8 strap joined it through one four-column array each. Sign-off's analysis
reports a macro at its middle, and the bars there had no stack near
it. The banks have the same grid but draw 2.1 mW against the descriptor's 5.3 mW on the
workload, over bars half as long (8.36 um against 16.6 um), and stayed at 3.2 mV (0.46%).

The descriptor's grid therefore has no M8 straps, and every bar takes a stack at each M9 strap
of its net. Its x follows the strap phase, so that two straps of each net cross it: a VDD strap
lies 3 um into the macro, which places it within a few microns of 50 um from the west core edge.
In a scratch analysis on flow run 8's placement (sign-off's resistances, run 7's macro power
and the rest spread over the cells by area, supplies on every M9 pin shape), the worst drop
went from 2.20% to 0.80% on VSS, and VDD read 0.85% at a mirrored bank. Sign-off's analysis of
flow run 9 read 0.85% on VDD (a mirrored bank) and 0.82% on VSS (the descriptor) at 60.4 mW.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period (ps)
     - Setup uncertainty (ps)
     - Timed against clk_core
   * - clk_core
     - 1,000
     - 30
     - itself
   * - clk_cfg
     - 2,000
     - 60
     - synchronous, both ways
   * - clk_mac
     - 2,500
     - 75
     - asynchronous, crossings bounded to 1,000 ps
   * - clk_tx
     - 12,500
     - 375
     - asynchronous, crossings bounded to 1,000 ps
   * - clk_scan (shift mode, on all four ports)
     - 10,000
     - 300
     - one clock on all trees

Hold uncertainty is 10 ps on every clock. clk_cfg is the chip clock controller's divide by
two of clk_core and arrives in phase on its own port. We declare it as a clock of its own
with a waveform starting at 0, so every path between the two domains is timed as a
synchronous one-period (1,000 ps) path in each direction, between two separately built trees.

Every crossing between clk_core and the two asynchronous clocks passes a two-stage
synchronizer or is held data behind one. It is bounded by ``set_max_delay -ignore_clock_latency``
of one core period and has no hold check. The four reset ports are bounded the same way,
because the raw reset also gates each synchronizer's output and so reaches the synchronous
reset of every register in its domain. Each reset port also has a zero input delay against
its own clock, only so that the first synchronizer stage has a launch clock and is no
unconstrained endpoint. The ready and valid outputs drop with their domain's reset through
one gate (``rst_cfg_n`` reaches six AXI outputs, ``rst_mac_n`` three MAC outputs, ``rst_tx_n``
``tx_valid``). A path-delay bound subtracts the output delay at a port, so these feedthroughs
get the port's output budget plus 1,000 ps (2,000 ps on the MAC side, 2,100 ps on AXI and
6,000 ps on RF), which leaves 1,000 ps for the path inside the block. Delays derate by 5%, early and late, on cells and
nets, and the SRAMs by 10% because they have a typical view only.

All four trees are balanced to one insertion target under 350 ps and within 80 ps, because
clk_scan drives all of them in shift mode and the chains cross trees.

Clock tree
----------

The tree is built from BUFx12f_ASAP7_75t_L alone, and clock wires are estimated on M5 (19 ohm
per um) instead of the platform's 51 ohm per um, which overstates the insertion by a third.
The tree builder puts macros on a tree of their own, which would clock the SRAMs well before
their registers and turn every SRAM pin into a hold problem. So the 14 SRAM clock pins are
disconnected before the tree is built (``flow/cts_prepare.tcl``). Afterwards each SRAM gets a
leaf buffer of its own, placed 4 um outside the macro beside its clock pin and driven from the
parent of the leaf that clocks most of the registers driving its address, data and enable pins
(``flow/post_cts.tcl``). Those registers are found by walking back from the SRAM's pins through
buffers and inverters. The bank then sits at the same depth of the tree as its registers.

Run 4 hung each SRAM on that leaf itself. The wire from the leaf buffer to the macro's west edge
then clocked the banks up to 80 ps after the earliest register, which counts against the skew
limit, and raised the slew of the leaf's other sinks above the 60 ps limit at TT. A bank whose
registers hang directly on a clock gate still joins that leaf net, since a buffer would add a
level.

clk_core carries about 12,300 sinks and comes out at a mean insertion of about 290 ps at SS.
The three small trees come out 100 to 150 ps earlier, which shift mode can't accept, because
clk_scan drives all four trees and the chains cross between them. The post-tree script therefore
puts a chain of BUFx4_ASAP7_75t_L buffers between each small clock's port and its tree. Run 4
sized the chain at SS alone, and at FF its buffers shrank more than clk_core's long wires did,
which left the small trees early at FF and shift-mode hold 14.7 ps short on the MAC FIFO's
Gray pointer. The chain length is now the one with the least mismatch at SS and FF together.
Every buffer after the first adds the same delay, so the script measures two buffers and adds
the rest at once.

The SDC is read again once the tree and the root delays exist, so that every port budget counts
from the built tree's mean arrival. Setup and hold are then repaired at both corners at once,
with a hold margin of 15 ps. The platform bars the HB delay cells, and the script frees them
for this repair only. The stock repair inside the tree step is skipped, because it would run
before the SDC is read again. From this point the flow's SDC also carries a setup false path
from scan_en. The flow keeps scan_en live only for the hold of the shift paths, and its setup
paths into the slower domains took most of the repair after global routing in run 4, although
neither sign-off mode has them (both hold scan_en by case analysis).

A second session then reads the tree database with the shift SDC alone and repairs hold
(``flow/cts_shift_hold.tcl``). In shift mode the crossings between the four trees are paths of
one clock with a hold check, which the functional SDC never makes.

Routing and ECO
---------------

The floorplan stores the platform's 25% capacity reduction on every layer, which put three
quarters of run 4's wire on M2 and M3 and most of its detailed-routing time into their
violations. Global routing now reduces M2 by 55% and M3 by 45% (``flow/grt_layers.tcl``), which
in run 6 moved a third of the M2 demand and a sixth of the M3 demand up for 0.8% more wire.
Global routing must end with no overflow. ``scripts/check_overflow.sh`` reads the last
congestion table of the global routing log and stops the flow ahead of detailed routing
otherwise. The failed database is kept as ``5_1_grt-overflow.odb``.

The timing ECO (``make eco``, ``flow/eco.tcl``) repairs the block against the sign-off SDCs,
one mode a session, as sign-off times them. The functional session repairs slew, load,
setup (10 ps margin) and hold (10 ps margin), and the shift session repairs hold. Both work on
global-routing parasitics, route the changed nets again globally, and legalize the new cells.
A last session takes the wires off every net whose pins changed or moved. The flow's own
detailed routing, fill, final report and GDS steps then run on the patched database in a
variant of its own (``VARIANT_eco``), which is the block's final layout.

The ECO starts from the global-routed database by default. It can start from the routed one
(``ECO_FROM=5_route``), but the detailed router routes every net again from its guides whatever
it is given: on the platform's small gcd block, a second detailed route of an unchanged routed
database changed the wires of all 494 nets. An ECO on the routed database therefore costs a
full detailed route (about 80 minutes here), and is kept for what sign-off still finds on the
routed block.

Clock balance in the second round
---------------------------------

The tree builder balances the five clock-gated subtrees against the free tree on placement
estimates, and the SRAM clock buffers join the gated subtrees only after it. On flow run 25's
routed layout that left clk_core with 84.7 ps of skew at SS against the 80 ps limit: the output
unit's datapath gate, with no delay buffer in front of it, clocked its 533 registers from
252.4 ps, while the first IFFT set's gate, behind a delay buffer that it shares with the twiddle
table's gate, clocked its registers up to 321.6 ps and its three SRAMs up to 337.1 ps. The
11,178 registers of the free tree lay between 266.5 and 305.6 ps.

The second ECO round therefore starts with a step of its own (``skew`` in ``flow/eco.tcl``),
on the first round's routed layout and extraction. It reads the late arrival of the rising
clock at every register and macro clock pin of all four clocks at the slow and fast corners
(the union, since clk_scan drives all four trees in shift mode). Each clock gate and each SRAM
clock buffer is a root that moves its whole subtree: later by a BUFx12f in front of its clock
input, with the delay of the tree's BUFx12f buffers that drive one pin beside them, or earlier
by taking its clock input from the input of the tree buffer that drives it. Each round
predicts the spread after each move of the roots above the earliest and the latest pin of the
corner with the widest spread, and keeps the best move if it narrows that spread by 1 ps or
more. A root moves in one direction only, and by at most three buffers. The round's timing
repair then runs on the balanced tree, and its detailed routing routes the changed clock nets
with everything else, so the tree report on the final layout is the measure of the result.

Threshold swaps for hold
------------------------

The second round repairs hold with a 10 ps margin on the first round's extraction and then routes
every net again, so a path can come out of that routing a few picoseconds short: on the delivered layout
the path from ``u_ifft.u_twiddle_table.wdata_q[25]`` through an inverter and a BUFx2 into the
twiddle SRAM's write data read -2.8 ps at FF. A last step (``flow/eco_vt.tcl``, variant
``VARIANT_vt``) reads the second round's routed database with its extraction, one session a mode,
and takes every endpoint under 5 ps of hold at either corner. It walks the endpoint's worst path
back from the endpoint and swaps the first cell whose slower threshold flavour (SLVT to LVT,
LVT to RVT) raises the endpoint's slack while the block's worst setup stays at or above the
smaller of its value and 10 ps; the launching register comes last, because its slower flavour
delays every path that it starts. Cells that drive a clock net are left alone. An ASAP7 cell has
the same layout in every flavour but its implant, so no pin or wire moves, and the variant only
writes its final report and GDS again. It is the final layout that sign-off and the own checks
read.

Scan
----

After the floorplan, every DFFHQN becomes the SDFH of the same drive and threshold flavor
(synthesis keeps DFFHQx4 out, which has no scan twin). The stages of the synchronizers and
reset synchronizers stay plain flops, so that no scan path joins a crossing. After a first
global placement the flops are stitched into 16 chains whose lengths differ by one flop at
most. Each chain starts and ends on clk_core flops, is ordered by location within a tree, and
carries a slice of the clk_cfg, clk_mac and clk_tx flops in its middle, with a DLLx1 lockup
latch, clocked by the launching tree, at every change of tree. SDFHx1 has only QN, so every
chain inverts at each flop.

The flow's own SDC leaves scan_en free, so that the repair steps see the shift paths and fix
their hold. Sign-off holds scan_en and scan_mode at 0 in functional mode and at 1 in shift
mode.

Checks
------

``scripts/check_floorplan.tcl`` reads the placed database and the flow's SDC and checks the
targets that signoff does not measure. CI runs it on the database after global placement
(``scripts/ci_flow.sh``), and ``make checks`` runs it on the final database of the ECO.

.. list-table:: Floorplan checks
   :header-rows: 1

   * - Item
     - Passes when
   * - outline
     - the core is 2:1 within 2%
   * - utilization
     - cells, taps and macros cover 52% of the core, within 5 points after placement and within
       one point on the final database (filler cells left out); the first outline read 50.22%
       on flow run 7's final database and failed
   * - slvt_share
     - at most 25% of the cells are SLVT
   * - macro_legal
     - 14 macros, fixed, inside the core, on the 1 nm grid, overlapping nothing
   * - macro_rows
     - 7 macros flush north and 6 flush south, R0 or MY, each pin edge facing at least 18 um
   * - descriptor
     - the 128x64 faces west with at least 18 um free and leaves 14 um or nothing above it
   * - keepouts
     - no cell inside a 2 um macro halo, five soft blockages at the channel mouths
   * - rows
     - every row segment is at least 14 um long and holds a tap
   * - pin_sides
     - every port is on its interface's side, scan ports in the south-west half
   * - routing_layers
     - the flow routes M2 to M7, pins are on M4 or M5, straps only on M1, M2, M8 and M9
   * - supplies
     - every supply pin is on the grid and both nets pass ``check_power_grid``
   * - constrained
     - the flow's SDC leaves no endpoint unconstrained
   * - scan_chains
     - 16 chains from ``scan_in`` to ``scan_out``, lengths within 5%

The CI script also fails on any "not found" warning while the SDC is read, which is how a
constraint that matches nothing shows.

Hand-off views
--------------

``make views`` writes the block's views into ``build/flow/views/VARIANT/`` from the final
database of the ECO variant: GDS, LEF abstract, final netlist, SPEF, an SDC for each mode and
corner with the port references written out, and a Liberty model for each mode and corner, each
from a session of its own. The abstract and the six models are committed in ``views/`` and
sign-off compares them with the rebuilt ones. The hand-off views document gives the details and
the checks.

Status
------

The flow builds every stage from the synthesized netlist to GDS and the hand-off views
(``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``eco``, ``final``, ``views``). Each stage keeps
its database under ``build/flow`` and reruns only when the content of its own inputs changes or
an earlier stage was rebuilt. The figures of each run
are in the run records.
