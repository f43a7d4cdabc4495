Utilization: cells over the outline
===================================

The floorplan check holds the final database to 52% utilization within one point, counting
cells, taps and SRAMs against the core and leaving fill and decap out. Flow run 13 ends at
53.16%, 0.16 points over, with the die at the specification's area goal (276.48 x 140.40 um,
38,818 um2 against 38,900)::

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
   pins, the smallest cell of its drive family in the same threshold voltage. Candidates are
   chosen on the slacks before any swap. Cells on no timed path, register, clock, hold and tap
   cells are left alone. On the closing run's global-routed database with placement estimates
   (functional mode at SS, where that database reads -11.6 ps before any swap):

   .. list-table:: Downsizing probe, flow run 13 global-routed database
      :header-rows: 1

      * - Slack at least, fanout at most
        - Cells swapped
        - Area saved (um2)
        - Utilization
        - Worst slack (ps)
        - Total negative slack (ps)
        - Slew and load violators
      * - none (before)
        - 0
        - 0
        - 53.15%
        - -11.6
        - -98.4
        - 5
      * - 150 ps, 1 pin
        - 13,523
        - 479.3
        - 51.85%
        - -11.6
        - -79.5
        - 18
      * - 100 ps, 2 pins
        - 16,971
        - 603.9
        - 51.52%
        - -86.6
        - -260.9
        - 40

   At 150 ps and one load the worst path does not move, the clk_core group goes from -1.8 to
   -2.4 ps and the total improves, so the sweep gives back 1.3 points of utilization at almost
   no cost in timing. At 100 ps and two loads, chains of slowed cells add up on the symbol banks'
   row registers (-86.6 ps). A first version that also swapped the 231 cells on no timed path
   lost 4.2 ps on the worst path, which is why those are now left alone.

   This attempt is limited by the flow, not by the design. The sweep is a probe and not yet a
   step of the flow, and it must be followed by the ECO's repair on global-routing parasitics,
   then detailed routing, extraction and sign-off, about four and a half hours on this machine.
   Detailed routing takes 37 GB of the machine's 47, so that run could not go beside the release
   run, and release 1.0 keeps the miss. The next step is to run the sweep at 150 ps and one load
   at the start of the first ECO round's functional session, so that the ECO's repair times the
   downsized cells on global-routing parasitics.

What was not done
-----------------

No attempt changed the outline, which is at the specification's area goal, or the hold-repair
margins. The probes read placement estimates and one corner (SS). Hold at FF after downsizing
was not timed.
