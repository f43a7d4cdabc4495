Utilization: cells over the outline
===================================

The floorplan check holds the final database to 52% utilization within one point, counting
cells, taps and SRAMs against the core and leaving fill and decap out. Flow run 13 (and release
1.0) ends at 53.16%, 0.16 points over, with the die at the specification's area goal (276.48 x
140.40 um, 38,818 um2 against 38,900)::

    FAIL utilization            53.16% (52% planned, within 1 points), cells 14762 um2, macros 4926 um2, core 37036 um2, fill 15703 um2 left out

Cause
-----

The outline was sized on flow run 8's area after global routing. Since then, synthesis keeps
every register with an undefined start value (+1.3% area) and encodes the multipliers in Booth
form for setup (``runs/flow_12_booth.rst``). The closing run's databases show where the rest
comes from. The table counts cells and taps in the closing build with ``stage_area.tcl``, a
scratch session that was not kept (the same count as the floorplan check's).

.. list-table:: Cell area by stage, flow run 13 (um2)
   :header-rows: 1

   * - Stage
     - Logic
     - Registers
     - Buffers
     - Hold repair
     - Clock tree
     - Taps
     - Total
     - Utilization
   * - Floorplan (synthesized netlist)
     - 7,965.7
     - 5,062.2
     - 640.3
     - 0
     - 1.3
     - 151.4
     - 13,821.0
     - 50.62%
   * - Placement
     - 7,974.6
     - 5,069.7
     - 622.1
     - 0
     - 1.3
     - 151.4
     - 13,819.2
     - 50.61%
   * - Clock tree (with hold repair)
     - 8,042.3
     - 5,069.7
     - 635.0
     - 561.0
     - 242.0
     - 151.4
     - 14,701.4
     - 53.00%
   * - Global routing
     - 8,046.9
     - 5,069.7
     - 668.6
     - 578.6
     - 242.0
     - 151.4
     - 14,757.3
     - 53.15%
   * - Final, second ECO round
     - 8,047.0
     - 5,069.7
     - 671.1
     - 580.2
     - 242.0
     - 151.4
     - 14,761.5
     - 53.16%

Hold repair (580 um2, 1.57 points) and the clock trees (242 um2, 0.65 points) come after
placement and are needed. The resizer sizes logic for slack only, and every cell that has slack
to spare keeps the drive it was given in synthesis or placement. To reach 53.0% the cells must
lose 60 um2, and to reach 52.0% they must lose 429 um2.

Attempts
--------

1. Power recovery on the routed database. ``repair_timing -recover_power 100`` on the routed
   database of run 12's first ECO round, with its extraction, crashed (exit 139) in
   ``odb::dbInst::swapMaster`` on its first downsizing, before any cell had changed.

2. Power recovery on the global-routed database. The same command on the closing run's
   global-routed database, with placement estimates (``scripts/area_probe.tcl``,
   ``ULS_PROBE_MODE=recover_power``), resized 4,937 cells but recovered only 22.1 um2 (0.06
   points). Power recovery mostly swaps threshold voltage, which keeps the footprint. It also
   spends slack down to the worst path everywhere: the total negative slack went from -98.4 to
   -5,760.1 ps, and thousands of load violations appeared. It is no way to recover area.

3. Downsizing by slack. ``scripts/area_probe.tcl`` (``ULS_PROBE_MODE=sizedown``) gives every
   logic cell whose outputs have at least a set setup slack, and drive at most a set number of
   pins, the smallest allowed cell of its drive family in the same threshold voltage.
   Candidates are chosen on the slacks before any swap. Cells on no timed path, register,
   clock, hold and tap cells are left alone. On the closing run's global-routed database with
   placement estimates (functional mode at SS, where that database reads -11.6 ps before any
   swap):

   .. list-table:: Downsizing probe within the flow's cells, flow run 13 global-routed database
      :header-rows: 1

      * - Slack at least, fanout at most
        - Cells swapped
        - Area saved (um2)
        - Worst slack (ps)
        - Total negative slack (ps)
        - Slew and load violators
      * - none (before)
        - 0
        - 0
        - -11.6
        - -98.4
        - 5
      * - 150 ps, 1 pin
        - 62
        - 4.4
        - -11.6
        - -100.9
        - 5
      * - 100 ps, 4 pins
        - 135
        - 9.8
        - -16.3
        - -211.4
        - 5

   The logic is already at the smallest drive that the flow allows. The platform's list of cells
   not to use bars every xp and x1p size ("to ease congestion"), so a NAND2x1 or an OAI21x1 has
   nothing smaller to go to, and a sweep within the allowed cells recovers under 10 um2 of the
   60 um2 needed.

   The first version of the probe read the Liberty ``dont_use`` property, which does not show
   ``set_dont_use``, and so swapped into the barred sizes. Its figures (13,523 cells and 479.3
   um2 at 150 ps and one pin, with the worst slack unchanged) describe what the barred cells
   would give, not the flow. A scratch branch, not kept in the repository, put that version at the start of the first ECO
   round of the closing run's global-routed database (4 threads, not routed). It took 12,740
   cells from x1 and x2 sizes to xp33 and xp5 (449.6 um2). The round's repair then added 158
   buffers for 74 slew violations and 284 hold buffers, and ended at +10.0 ps setup and +10.0 ps
   hold in the functional mode and +10.0 ps hold in the shift mode, as run 13's first round did,
   at 14,349.1 um2 of cells (52.04%). Before the repair the swaps had taken functional hold from
   +13.9 to -7.8 ps, because smaller inputs speed up the nets that feed them. The first try of that branch also
   swapped the SRAMs' clock buffers and the root delay buffers, whose outputs show a finite
   slack, and it now skips every cell with a pin in a clock network (``sta::is_clock``).

   This attempt is limited by the platform's bar on the smallest cells. Lifting it for the
   ECO's area recovery is the one lever left that keeps the outline. Whether detailed routing
   reaches the pins of some 12,700 xp33 and xp5 cells without violations, as the bar's reason
   doubts, can only be judged by a routed run (about four and a half hours with sign-off), and
   detailed routing takes 35 GB of the machine's 47, so that run could not go beside the release
   run. Release 1.0 keeps the miss.

4. The bar lifted for the first ECO round, routed. The scratch branch's downsizing step (the
   attempt above with the platform's bar on xp and x1p sizes lifted for the swaps only, at 150
   ps and one pin) was run again at the start of the first ECO round, on the release run's
   global-routed database (flow run 14), and this time routed. The round gave the same figures
   as before, and detailed routing at 10 threads, after the release run had ended, converged
   like the release run's own first routing:

   .. list-table:: First ECO round with and without the downsizing, flow run 14's global-routed database
      :header-rows: 1

      * - Figure
        - Release run (flow as landed)
        - Trial (bar lifted in the ECO)
      * - Cells swapped to a smaller size
        - 0
        - 12,740 (449.6 um2)
      * - Functional setup / hold after the round's repair (ps, estimates)
        - +10.0 / +13.9
        - +10.0 / +11.6
      * - Shift hold after the round's repair (ps)
        - +13.9
        - +11.0
      * - Buffers added by the round for slew, setup and hold
        - 2, 7 and 2
        - 158, 6 and 7
      * - Violations after detailed-routing iterations 0, 1, 2 and 3
        - 28,783, 4,701, 3,692, 183
        - 29,846, 4,787, 3,832, 193
      * - Violations at the end
        - 0
        - 0
      * - Detailed routing time and peak memory
        - 65 min 43 s (beside CI), 36.4 GB
        - 63 min 3 s, 36.3 GB

   The earlier trial's 284 hold buffers are not repeated here (7), and the difference was not
   traced. So detailed routing does reach some 12,700 xp33 and xp5 cells on this layout, at about 3%
   more violations in the first iterations and no more time. The floorplan check on the trial's
   final database passes::

       PASS utilization            51.97% (52% planned, within 1 points), cells 14321 um2, macros 4926 um2, core 37036 um2, fill 16144 um2 left out

   The flow's final report on the routed extraction, however, reads -3.76 ps of setup at SS
   (total -7.66 ps), where the release run's first round read +5.99 ps, so the smaller cells
   cost about 10 ps once the wires are real. The second ECO round, which repairs on that
   extraction, was not run on the trial, and hold was not read from the final report.
   The trial is not a release: it ran one ECO round without the second, and it was not signed
   off. Adopting it means moving the downsizing into ``flow/eco.tcl`` and a full run with
   sign-off from a clean checkout, about four and a half hours.

5. Area recovery in the flow (flow run 15). Commit 7249de8 moved the downsizing into the first
   ECO round of ``flow/eco.tcl`` (steps ``area`` and ``area_check`` before the functional
   session, from the global-routed database only), with three changes that follow from the
   trial above:

   - Cells between a port and the first or last register are left alone, so that the port
     timing of the delivered views does not follow the swaps.
   - A cell whose one load is a logic cell with less than 100 ps of setup slack is left alone.
     The timer takes a cell's worst input slew to its output, so a weak side input slows a
     critical path that runs through the load, which the cell's own slack does not show. The
     trial's worst path after extraction was not traced to such a cell; the rule was written
     from how the timer works.
   - A second session times the swaps on global-routing estimates and takes back each swap
     whose output reads under 100 ps of setup slack or whose net has a pin over the slew
     limit, so that the repair does not buffer the weak cells' nets.

   On the global-routed database (the same figures in a scratch session on flow run 14's
   database and in flow run 15 itself)::

       [INFO FLW-0957] Downsized 11124 cells with 150 ps of slack, 385.6 um2 recovered; left alone: clock 1323 untimed 480 slack 37747 fanout 8227 port 1268 load 3490.
       [INFO FLW-0958] Area recovery: 11076 swaps kept (384.2 um2), 48 taken back.

   The swaps moved the functional setup from -15.9 to -16.0 ps and the total from -56.7 to
   -39.1 ps, and hold from +13.9 to +0.7 ps (estimates). The functional repair then found 18
   slew violations (32 buffers, against 158 in the trial), inserted 6 setup and 6 hold buffers
   and ended at +10.0 ps setup and +11.6 ps hold, as in the trial.

   Flow run 15 (``runs/flow_15_area.rst``) built that commit from a clean clone through both ECO
   rounds. Detailed routing converged as before (0 violations, 50 and 44 minutes), and the final
   database passes the floorplan check::

       PASS utilization            52.13% (52% planned, within 1 points), cells 14382 um2, macros 4926 um2, core 37036 um2, fill 16083 um2 left out

   The first round's final report read -1.68 ps of setup (release run: +5.99 ps), on the LDPC
   path through the 144-load net that the second round splits, and the second round ended at
   +6.49 ps (release run: +3.50 ps). The hold-repair share is 4.08%. Two nets of the area
   recovery, each a NAND2xp33 driving one load, read 405.4 and 323.3 ps of slew after the
   second detailed routing, over the 320 ps limit; on global-routing estimates they had read
   246.1 and 272.3 ps. Sign-off did not run on run 15, and the area change moved the port
   figures of the Liberty models by more than the 1% that sign-off's ``rebuilt`` allows, so the
   views of the fixed flow must be committed before a release run can pass.

   Commit 7dc89f9 took back every swap whose loads read more than 150 ps on the estimates (274
   of 11,124, 6.7 um2). Flow run 16 (``runs/flow_16_area_slew.rst``) restarted from run 15's
   global-routed database with it, and its first detailed routing ran out of the machine's
   memory (49.0 GB) in its stubborn-tiles iteration with 22 violations left. Commit 7389cdb
   keeps run 15's first round and, in the second round, gives every xp or x1p logic driver whose
   loads read more than 200 ps on the routed extraction the smallest allowed size of its
   function (50 drivers on run 15's first-round extraction, the two of the violations among
   them). Flow run 17 (``runs/flow_17_area_drivers.rst``) built that second round and its views
   from run 15's first round: 0 router violations, no pin over the slew limit (worst 288.4 ps),
   setup +5.2 ps and hold +7.3 ps at worst in sign-off, and::

       PASS utilization            52.14% (52% planned, within 1 points), cells 14383 um2, macros 4926 um2, core 37036 um2, fill 16082 um2 left out

   Its sign-off failed only ``rebuilt``, on the models of release 1.0 that were still committed;
   its models are now committed. Flow run 18 (``runs/flow_18_release.rst``), a clean build of
   commit e6fcb3f from an empty build folder beside the specification's lock, built the same final
   database byte for byte and gave SIGNOFF PASS with the release bars, with the utilization check
   above passing again.

   This attempt reaches the utilization without touching the outline or the hold margins. What
   limits it is the router: it lengthens weak one-load nets after the estimates, it re-lays every
   net in the second round, and its memory on this block is close to the machine's. The 200 ps
   margin rests on the nets of run 15 (the two violations grew 1.65 and 1.19 times from the
   estimates to the second routing), not on a bound.

What was not done
-----------------

No attempt changed the outline, which is at the specification's area goal, or the hold-repair
margins. The probes read placement estimates and one corner (SS). A probe of the tree step's hold
margin (15 ps) was started and given up, because taking the hold cells out with
``remove_buffers`` left a database that no longer timed (-595 ns).
