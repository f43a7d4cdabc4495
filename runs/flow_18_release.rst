Flow run 18: clean build of commit e6fcb3f
==========================================

Run 18 built commit e6fcb3f once from a clean clone, beside the specification's lock, with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow
threads: synthesis, both ECO rounds, the views, then the full sign-off with the release bars
beside the project's own checks. It started at 03:13 and ended at 06:27 (3 h 14 min) with exit
status 0. The flow inputs of e6fcb3f are those of flow run 17 (area recovery in the first ECO
round, weak drivers strengthened in the second), and its committed views are run 17's.

The machine was restarted shortly after the run ended, and the build folder went with it. This
record holds the lines and figures that were read from the run while its build stood; the logs
and reports themselves are gone. The two checks planned after it (the own proof of sign-off's
undecided points on this run's list, and the bench with the cases added after e6fcb3f on this
layout) were started and cut off by the restart, and were not done on this build. Flow run 19
(``runs/flow_19_release.rst``) repeats the whole build on the commit that carries those cases.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 3 min 23 s
     - 0.9 GB
   * - floorplan, grid
     - 1 min 27 s
     - not recorded
   * - placement (global 7 min 10 s)
     - 13 min 46 s
     - 2.2 GB
   * - clock tree (with its shift-mode hold session)
     - 13 min 52 s
     - 2.8 GB
   * - global routing and its repair
     - 15 min 27 s
     - 3.7 GB
   * - first ECO round
     - 9 min 32 s
     - not recorded
   * - first detailed routing, 0 violations
     - 47 min 20 s
     - 39.8 GB
   * - fill, final report and GDS
     - 4 min 35 s
     - not recorded
   * - second ECO round
     - 5 min 19 s
     - not recorded
   * - second detailed routing, 0 violations
     - 41 min 34 s
     - 36.3 GB
   * - fill, final report and GDS
     - 4 min 33 s
     - not recorded
   * - views (one session a corner)
     - 13 min 40 s
     - not recorded
   * - sign-off (12 jobs) beside ``make checks``
     - 19 min 15 s
     - not recorded

A sign-off of the bench, coverage and mutant checks from another checkout (under 1 GB) ran
beside the first detailed routing for about 20 minutes.

Result
------

Sign-off gave::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults

``lock`` passed 2 of 2 items, ``rebuilt`` 13 of 13, ``record`` 19 of 19 (against flow run 17's
``runs/signoff.csv``), and ``rtl`` left 390 of 42,444 compare points on random cycles. The
mutant check caught 26 of 30 drawn mutants and 16 of 20 control mutants with the bench of
e6fcb3f. Every own check of ``make checks`` passed with flow run 17's lines (utilization
52.14%, insertion 334.8 ps, skew 71.4 ps, 5,761 hold-repair cells of 580.9 um2 at 4.08%, SLVT
6.6% and 16.0%), and the product proof took 67 s.

The final database was byte for byte that of flow run 17, and so were the 13 views, the 12 SDCs
and the netlist. The SPEF differed only in its date line, the GDS had the same size, and the
layout picture was the same file as ``runs/flow_17_routed.png``. The ECO sessions printed run
17's lines: 11,076 swaps kept (384.2 um2), 48 taken back, 50 weak drivers strengthened, and the
second detailed routing fell from 29,783 violations through 4,708 and 3,674 to 0.

.. list-table:: Worst slack by mode and corner, sign-off of run 18 (ps), equal to run 17's
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional SS
     - +5.2
     - +9.4
   * - functional TT
     - +242.1
     - +11.0
   * - functional FF
     - +277.8
     - +8.8
   * - shift SS
     - +4,328.3
     - +7.3
   * - shift TT
     - +4,448.1
     - +8.9
   * - shift FF
     - +4,515.4
     - +8.8

The paths are those named in ``runs/flow_17_area_drivers.rst``. Other figures: worst slew
288.4 ps at SS (limit 320 ps), static drop 0.849%, power 60.9 mW on the workload at TT, 101,351
cells after synthesis and 107,147 in the layout, cell area 14,231.8 um2.

Not done
--------

- The build folder, its logs and its reports were lost with the machine's restart; no excerpt
  beyond the lines above can be shown.
- ``make prove-undecided`` on this run's list of undecided points, and the bench cases added
  after e6fcb3f on this layout, were cut off by the restart (flow run 19 runs both).
- The DRC deck ran on the 84 windows that sign-off draws, and the kit has no LVS deck.
