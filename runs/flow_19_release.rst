Flow run 19: the release run of release 1.1
===========================================

Run 19 built commit b31e2a6 once from a clean clone, beside the specification's lock, with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow
threads: synthesis, both ECO rounds, the views, the full sign-off with the release bars beside
``make checks``, and then ``make prove-undecided`` on sign-off's own list. It started at 06:36
and ended at 10:27 (3 h 51 min) with exit status 0. A CI run (``.ci/run`` with an empty HOME at
4 threads and low priority) went beside the first 23 minutes. The flow inputs of b31e2a6 are
those of flow runs 17 and 18, and the commits after e6fcb3f add the undecided proof, bench cases
and unit checks.

Result
------

::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 1165 s
    PASS  rtl          7 of 7 items passed, 1371 s

The mutant check caught 27 of 30 drawn mutants (90%) and 17 of 20 control mutants (85%) with
the new bench cases, lines 99.16% and branches 97.33%. The own checks all passed::

    FLOORPLAN CHECK PASS
    TREE_REPORT PASS: worst insertion 334.8 ps (limit 350), worst skew 71.4 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5761 hold-repair cells, 580.9 um2, 4.08% of 14231.8 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with .../run12_eco2/6_final.odb
    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 86 s
    PROVE_UNDECIDED PASS: 30 registers, 390 of 390 undecided bits, 415 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 118 s

.. list-table:: Worst slack by mode and corner, sign-off of run 19 (ps)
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

Every figure equals flow runs 17 and 18: 101,351 cells after synthesis and 107,147 in the
layout, cell area 14,231.8 um2, utilization 52.14%, 0 router violations, static drop 0.849%,
60.9 mW at TT. ``record`` compared all 19 items with run 17's record and ``rebuilt`` found the
committed views equal, and the layout picture is the committed ``runs/routed.png``. The first
detailed routing took 55 min 26 s (39.9 GB peak) and the second 47 min 49 s (36.4 GB).

Not done
--------

- Stage times other than the two detailed routings were not read from this run.
- The DRC deck ran on the 84 windows that sign-off draws, and the kit has no LVS deck.
