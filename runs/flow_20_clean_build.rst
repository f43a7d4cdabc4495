Flow run 20: clean build of 5415f8d and sign-off of the tip on it
==================================================================

Run 20 built commit 5415f8d, the documents that follow release 1.1, once from a clean clone
beside the specification's lock, with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow threads, as run 19 did. It started at 15:43
and ended at 19:52 (4 h 9 min) with exit status 0. Sign-off's function checks of later commits,
two scratch sessions of the ECO script and the tip's gate-level simulation ran beside it at 3
to 4 threads and low priority. The flow inputs of 5415f8d are those of release 1.1 (b31e2a6).

Result
------

::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  gatesim      24 of 24 items passed, 1329 s
    PASS  mutants      2 of 2 items passed, 1548 s
    PASS  rtl          7 of 7 items passed, 1834 s

The mutant check caught 27 of 30 drawn mutants (90%) and 17 of 20 control mutants (85%), with
lines at 99.16% and branches at 97.33%. The own checks all passed::

    FLOORPLAN CHECK PASS
    TREE_REPORT PASS: worst insertion 334.8 ps (limit 350), worst skew 71.4 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5761 hold-repair cells, 580.9 um2, 4.08% of 14231.8 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with .../run12_eco2/6_final.odb
    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 94 s
    PROVE_UNDECIDED PASS: 30 registers, 390 of 390 undecided bits, 415 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 115 s

Every sign-off figure equals flow runs 17 to 19: setup +5.2 ps at SS and hold +9.4, +11.0 and
+8.8 ps at SS, TT and FF in the functional mode, hold +7.3, +8.9 and +8.8 ps in the shift mode,
101,351 cells after synthesis, cell area 14,232 um2, die 38,818 um2, 60.9 mW at TT, and the same
worst paths. The hold-repair page that ``make checks`` writes differs from the committed one
only in the commit named in its header, and ``make picture`` wrote the committed
``runs/routed.png`` byte for byte. The first detailed routing took 57 min 45 s (39.9 GB peak)
and the second 48 min 46 s (36.1 GB), with no violation left.

ECO script with the trunk step
------------------------------

While the run's second round was due, its functional step was run twice more in scratch work
folders on the run's first-round database and extraction, once with the ECO script of 5415f8d
and once with that of b9cdacc, which adds the trunk buffers to the net split. The three
``eco_func.odb`` files were equal byte for byte (``runs/eco_split_test.rst``, section On the
layout), so the tip's flow builds this layout too.

Sign-off of the tip on this layout
----------------------------------

The commits after 5415f8d change the testbench, the unit tests and the ECO script, and leave the
RTL, the constraints and the views' inputs as they were. On this run's build, a clone of commit
03bac1c ran ``signoff run signoff/nukus_uls.toml --only lock,design,bench,gatesim -j 4`` (its own
``--out``) and passed, gatesim 24 of 24 in 1,410 s, with the new ``reset_core`` step that raises
scan_mode. The same clone then ran the full ``signoff run signoff/nukus_uls.toml --release -j
12`` (its own ``--out``, 19:51 to 20:16) on this build::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       19 of 19 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  gatesim      24 of 24 items passed, 1072 s
    PASS  mutants      2 of 2 items passed, 1226 s
    PASS  rtl          7 of 7 items passed, 1480 s

with the default draw's 27 of 30 and 17 of 20 caught, lines at 99.22% (4,719 of 4,756) and
branches at 97.53% (1,500 of 1,538), and the layout figures above. The own checks were not run
again at 03bac1c, because their inputs from the layout are the ones above.

Not done
--------

- Stage times other than the two detailed routings were not read from this run.
- The DRC deck ran on the 84 windows that sign-off draws, and the kit has no LVS deck.
- The scratch ECO sessions ran the functional step only. The shift and route steps of the tip's
  script were not run, because they take that step's database and their code did not change.
