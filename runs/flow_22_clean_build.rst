Flow run 22: clean build of ddce69c, new views, and sign-off of the tip on it
=============================================================================

Run 22 built commit ddce69c from a clean clone beside the specification's lock, with an empty
build folder, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow threads,
started at 08:53:24. The final database (``run12_eco2/6_final.odb``) was written at 11:43:16
(2 h 50 min) with the MD5 sum of flow runs 20 and 21, 29c65723bdd64433f5ab89cbca978d81. The first
detailed routing took 52 min 56 s (39.9 GB peak) and the second 40 min 44 s (36.2 GB).

The run was stopped at 11:56, in its views, because the views' generator was being replaced
(run record *Output tables from a session of the output stages*); the views of ddce69c and its
sign-off were not completed. On the same build the clone was fast-forwarded to d007f5e and
``make -j6 views`` rebuilt the views (12 minutes); ``scripts/check_views.py`` and ``make
check-output-loads`` passed on them, and they were committed at caade83.

Sign-off of the tip on this layout
----------------------------------

The clone at caade83, beside the lock again, ran ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` on the same build from 14:40:14 to 15:07:08. Make rebuilt nothing before
sign-off and the own checks (the views were those built at d007f5e above, and ``rebuilt``
compared them with the committed ones), and it exited with status 0::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      13 of 13 items passed, 5 s
    PASS  gatesim      24 of 24 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 1162 s
    PASS  rtl          7 of 7 items passed, 1383 s
    PASS  record       19 of 19 items passed, 0 s

    TREE_REPORT PASS: worst insertion 334.8 ps (limit 350), worst skew 71.4 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5761 hold-repair cells, 580.9 um2, 4.08% of 14231.8 um2 of standard cells (limit 10%)
    FLOORPLAN CHECK PASS
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with /work/rel/build/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb
    OUTPUT_LOADS PASS: 6 logs
    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 78 s
    PROVE_UNDECIDED PASS: 30 registers, 390 of 390 undecided bits, 415 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 101 s

Every other own check passed as well (four-state, readout latency, transform slack, SLVT share
6.6%, scan chains, scan shift). Sign-off's figures equal flow runs 17 to 21: setup +5.2 ps
(``setup_slack_ns=0.005174``), hold +7.3 ps (``hold_slack_ns=0.007322``), 101,350 cells after
synthesis, cell area 14,232 um2, die 38,818 um2, 60.9 mW. This is the first run in which every
own check passes with SIGNOFF PASS. It is not a clean build of caade83: the flow stages were
built from ddce69c's checkout, whose flow inputs are the same (the database's MD5 sum equals runs
20 and 21), and the views were rebuilt on that build.
