Flow run 21: clean build of d47929b and sign-off of the tip on it
=================================================================

Run 21 built commit d47929b, the tip at the start of this run (views of the generator at
ac95e40), once from a clean clone beside the specification's lock, with an empty build folder,
by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow threads, as runs 19 and 20
did. It started at 01:11:51 and ended at 05:11:03 (3 h 59 min). Scratch sessions of the views'
wire session (one to three at a time, one thread each, low priority) ran beside it. The flow
inputs of d47929b are those of release 1.1 (b31e2a6); the commits between changed the Makefile's
recipes, the testbench, the ECO script's split (which acts the same on this layout,
``runs/eco_split_test.rst``), the views' generator and the documents.

Result
------

``make signoff`` exited with status 2, because ``make checks`` failed on the output load check;
every other part passed::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 5 s
    PASS  gatesim      24 of 24 items passed, 1102 s
    PASS  mutants      2 of 2 items passed, 1248 s
    PASS  rtl          7 of 7 items passed, 1492 s

    FLOORPLAN CHECK PASS
    TREE_REPORT PASS: worst insertion 334.8 ps (limit 350), worst skew 71.4 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5761 hold-repair cells, 580.9 um2, 4.08% of 14231.8 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with /work/rel/build/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb
    OUTPUT_LOADS FAIL: 6 logs
    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 94 s
    PROVE_UNDECIDED PASS: 30 registers, 390 of 390 undecided bits, 415 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 121 s

The output load check failed on the views of generator ac95e40 exactly as recorded in the run
record *Output tables with the block's wire* (up to 1.0 ps on ``cfg_bresp[0]``,
``mac_req_valid`` and, at SS, ``scan_out[12]`` with 40 fF). The mutant check caught 27 of 30
drawn mutants (90%) and 17 of 20 control mutants (85%), with lines at 99.22% (4,719 of 4,756) and
branches at 97.53% (1,500 of 1,538).

The final database (``run12_eco2/6_final.odb``) has the MD5 sum of flow run 20's,
29c65723bdd64433f5ab89cbca978d81, and the views that ``make views`` wrote equal run 20's
byte for byte (``nukus_uls_func_SS.lib`` compared). Every sign-off figure equals flow runs 17 to
20: setup +5.2 ps at SS and hold +9.4, +11.0 and +8.8 ps at SS, TT and FF in the functional mode,
hold +7.3, +8.9 and +8.8 ps in the shift mode, 101,351 cells after synthesis and 107,147 in the
layout, cell area 14,232 um2, die 38,818 um2, 60.9 mW at TT and 0.85% static drop, with the
same worst paths. The first detailed routing took 55 min 24 s (39.9 GB peak) and the second
56 min 0 s (36.4 GB), with no violation left.

Sign-off of the tip on this layout
----------------------------------

The commits after d47929b change the views' generator (80040c2: table segments halved where their
middle load leaves the line), commit its views (fcafb51) and the documents; the flow inputs stay
d47929b's. The clone was fast-forwarded to commit 9f5f1aa after the run and, beside the lock
again, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on the same build (started at
05:12:18). Make rebuilt only the views (their inputs had changed; no flow stage ran again), in
about 32 minutes at six sessions side by side, beside CI, and the 13 rebuilt views equal the
committed ones byte for byte, though those were written with the timed loads of scratch sessions
kept in a file (run record *Output tables across the delay calculator's steps*)::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 4 s
    PASS  gatesim      24 of 24 items passed, 1045 s
    PASS  mutants      2 of 2 items passed, 1341 s
    PASS  rtl          7 of 7 items passed, 1575 s

``make signoff`` ended at 06:17 with status 2, because ``make checks`` failed on the output load
check alone, now on one output: ``scan_out[15]`` at SS in both modes with 40 fF added, its
earliest falling arrival 0.58 ps below the early model, as the run record *Output tables across
the delay calculator's steps* gives; every other output lay within 0.3 ps of both models at 40
fF and 0.2 ps at 10 fF. Every other own check passed with the figures above (floorplan check,
tree report 334.8 and 71.4 ps, hold-repair table 4.08%, views check, scan chains and shift,
SLVT share 6.6%, product proof on the layout), and ``make prove-undecided`` proved 390 of 390
points in 121 s.

Every sign-off figure, worst path, mutant count (27 of 30 and 17 of 20) and coverage figure
(lines 99.22%, branches 97.53%) equals the run of d47929b above.

Not done
--------

- Stage times other than the two detailed routings were not read from this run.
- The DRC deck ran on the 84 windows that sign-off draws, and the kit has no LVS deck.
- No run built the tip from a clean clone: its flow inputs are d47929b's, and the database is
  the one above.
