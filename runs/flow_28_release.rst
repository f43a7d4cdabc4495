Flow run 28: the sign-off run of release 1.4
============================================

Run 28 built commit 29c4619 once from a clean clone, beside the specification's lock, with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow
threads: synthesis, the first ECO round, the second with its clock balance, the threshold swaps,
the views, the full sign-off with the release bars beside ``make checks``, and then
``make prove-undecided`` on sign-off's own list. Every recipe line that runs flow stages held
the build folder's lock (review row P-21). The run started at 04:36:58 and ended at 08:40:19
(4 h 03 min) with exit status 0. Nothing else ran on the machine but single-thread database
reads for the comparisons below.

.. list-table:: Stages of run 28
   :header-rows: 1

   * - Stage
     - End
     - Note
   * - synthesis
     - 04:41:18
     - ``1_synth.odb``
   * - placement
     - 04:59:04
     -
   * - clock tree
     - 05:18:17
     -
   * - global routing
     - 05:39:39
     - no overflow
   * - first ECO round
     - 05:51:31
     - FLW-0953 for every step
   * - first detailed routing
     - 06:47:15
     - 0 violations, 55 min 27 s, 38.9 GB peak
   * - second ECO round
     - 06:59:50
     - clock balance: 2 moved roots, widest spread 57.6 ps predicted at the slow corner
   * - second detailed routing
     - 07:51:25
     - 0 violations, 51 min 18 s, 38.8 GB peak
   * - threshold swaps
     - 07:58:16
     - 4 swaps (a BUFx2 and three registers to RVT), the lists equal to run 26's
   * - final database and GDS (``run12_vt``)
     - 08:02:25
     - the finish step of the swap variant ran once, without a stop
   * - views
     - 08:13:40
     - all 13 committed LEF and Liberty files rebuilt byte for byte
   * - sign-off and own checks, then the undecided proof
     - 08:40:19
     - side by side, then ``make prove-undecided``

Flow runs 25 and 26 built the same flow inputs in two parts, and run 28 gives the same layout in
one build:

.. list-table:: Run 28 against runs 25 and 26
   :header-rows: 1

   * - Result
     - Comparison
   * - stage databases up to the tree, first and second ECO rounds' final databases
     - equal MD5 sums to run 25's (run 26 reused run 25's up to the first round)
   * - global-routing database (``5_1_grt.odb``) and the first round's ECO database
     - different files (12 bytes longer than run 25's), with equal DEF and routing guides; the
       first round's routed database is equal again by MD5 sum. Run 27's global-routing
       database differed from both in the same way
   * - second round's ECO database (``run12_eco2/5_1_grt.odb``)
     - equal MD5 sum to run 26's (5c52ff83)
   * - final database (``run12_vt/6_final.odb``)
     - equal MD5 sum to run 26's (f962b8853033fcdaf81b33d7d52d67f4), with equal DEF and netlist
   * - threshold-swap lists
     - equal to run 26's
   * - final GDS (``run12_vt/6_final.gds``)
     - 15,951,092 records, equal to run 26's but for the dates of the library and its cells
   * - first round's SPEF
     - equal to run 25's but for the date in its header

Result
------

Sign-off with the release bars gave SIGNOFF PASS::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  slack        36 of 36 items passed, 278 s
    PASS  rtl          7 of 7 items passed, 741 s
            note: not a full proof: 383 of 42652 compare points rest on 20000 random cycles
    PASS  record       19 of 19 items passed, 0 s

Every figure of the report equals run 26's release report, apart from the RTL simulation time:
setup +22.2 ps at SS, hold +17.5, +12.0 and +5.2 ps in the functional mode and +13.9, +6.8 and
+4.1 ps in the shift mode at SS, TT and FF, 61.17 mW, 0.85% of drop, 52.38% utilization. The RTL
comparison left 383 compare points on random cycles (run 26: 576 on the same netlist), and
13,593 of 13,976 registers' next states were proved. Every own check passed::

    FOURSTATE PASS: no unknown control output, 10 control outputs in 8134 samples, 2000 core cycles after reset
    READOUT_LATENCY PASS: 7 core cycles at most (limit 7), 7 at least, 127554 samples in 8 runs
    TRANSFORM_SLACK PASS: eight_ltfs 2116 cycles (floor 2102, set hand-off model), other runs -1039 to 2586 cycles, 12 of 12 runs measured
    SLVT_SHARE PASS: 17171 SLVT of 259966 standard cells, 6.6% (15.9% without 152091 tap, fill and decap cells), limit 25%
    SCAN_CHAINS PASS: 16 chains of 868 to 869 flops (0.1%, limit 5%), 13901 of 13901 scan flops chained, 34 lockup latches, scan ports on the south edge
    SCAN_SHIFT PASS: 2067 bits through 16 chains of 868 to 869 flops, 21639 cells simulated
    FLOORPLAN CHECK PASS
    TREE_REPORT PASS: worst insertion 320.7 ps (limit 350), worst skew 56.7 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5827 hold-repair cells, 586.7 um2, 4.10% of 14322.3 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with .../run12_vt/6_final.odb
    OUTPUT_LOADS PASS: 6 logs
    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 76 s
    PROVE_UNDECIDED PASS: 28 registers, 383 of 383 undecided bits, 407 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 128 s

On the same build, ``make picture`` wrote the committed picture again byte for byte, ``make
hold-doc`` and ``make hold-risks`` wrote pages that differ from the committed ones only in the
commit named in their first lines (now committed), and ``make clock-window`` gave the same window as on run 26 (clk_cfg may lag clk_core by
40.8 ps and lead it by 31.7 ps).

Not checked
-----------

- What the 12 bytes are by which the global-routing databases of runs 25, 27 and 28 differ was
  not traced. They differ in one of the database's own lists and vanish in the first detailed
  routing, so the routed databases are equal.
- Only the final GDS was compared record by record with run 26's.

