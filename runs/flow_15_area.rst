Flow run 15: area recovery in the first ECO round
=================================================

Run 15 built commit 7249de8 from a clean clone with an empty build folder, on 10 flow threads,
by ``make signoff SIGNOFF_FLAGS="--release --record" SIGNOFF_JOBS=12``. The commit adds area
recovery to the first ECO round (``runs/closure_utilization.rst``, attempt 5) and caps the
groups of the second round's net split at 40 loads (``runs/eco_split_test.rst``). Every other
flow input is that of release 1.0. It started at 20:28 and the flow, the views and
``make checks`` ended at 23:53 (3 h 25 min).

Sign-off did not run. The command refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A plain ``signoff run signoff/nukus_uls.toml -j 12`` was then started on the run's build and
stopped after its first checks, to free the memory for the detailed routing of the next run.
Before it was stopped it reported ``rebuilt`` failing on all twelve Liberty files (the LEF
passed): the block's area in the models went from 19,426.0 to 19,043.2 um2, and port figures
moved by more than 1%, for example the input capacitance of ``cfg_arvalid`` from 1.8435 to
1.7386 fF and the FF rise delay of ``cfg_arready`` from 115.7 to 114.4 ps. Leaving the port cones
out of the swaps did not keep the models within the 1% of the comparison, so a change of area
needs its views committed and a second run to release it.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4 min 41 s
     - 0.9 GB
   * - floorplan, grid
     - 2 min
     - 1.2 GB
   * - placement (global 9 min 12 s)
     - 17 min
     - 2.1 GB
   * - clock tree (with its shift-mode hold session)
     - 13 min 40 s
     - 2.6 GB
   * - global routing and its repair
     - 15 min 48 s
     - 3.5 GB
   * - first ECO round (area, area check, functional, shift and route sessions)
     - 9 min 48 s
     - not recorded
   * - first detailed routing, 0 violations
     - 50 min 29 s
     - 37.9 GB
   * - fill, final report and GDS
     - 5 min
     - 3.3 GB
   * - second ECO round
     - 5 min 50 s
     - not recorded
   * - second detailed routing, 0 violations
     - 44 min 25 s
     - 39.1 GB
   * - fill, final report and GDS
     - 5 min
     - 3.3 GB
   * - views, then ``make checks``
     - about 37 min
     - not recorded

A CI run (commit 7249de8, ``.ci/run`` with an empty HOME and environment, low priority) went
beside synthesis and placement and passed in 22.0 minutes.

ECO rounds
----------

The global-routed database read as release 1.0's (-15.9 ps setup, +13.9 ps hold in the
functional mode on estimates). First round::

    [INFO FLW-0957] Downsized 11124 cells with 150 ps of slack, 385.6 um2 recovered; left alone: clock 1323 untimed 480 slack 37747 fanout 8227 port 1268 load 3490.
    [INFO FLW-0958] Area recovery: 11076 swaps kept (384.2 um2), 48 taken back.

The functional session then inserted 32 buffers for 18 slew violations, 6 setup buffers and 6
hold buffers and ended at +10.0 ps setup and +11.6 ps hold; the shift session added 2 hold
buffers (+11.3 ps); 335 nets changed and 46 were added. Detailed routing went through 29,937,
4,820, 3,951 and 230 violations in its first four iterations (release run: 28,783, 4,701,
3,692 and 183) to 0.

The final report after the first round read -1.68 ps of setup (total -2.15 ps), against the
release run's +5.99 ps. The worst path ran from ``u_ldpc.gather_offset[0]`` through the
BUFx24 that drives 144 loads (the net that the second round splits) to
``u_ldpc.store[12][49]``. The report also listed 10 pins over the 320 ps slew limit, the worst
454.6 ps.

Second round, on the first round's extraction: -1.7 ps setup and -3.2 ps hold before the
repair, 17 buffers for 13 slew violations, ``net20559: 144 loads split over 4 buffers``, three
nets with one load over the limit left to repair_design (FLW-0955), 15 hold buffers, and +11.9
ps setup and +10.2 ps hold after it; the shift session found no hold violation (+10.4 ps); 124
nets changed and 36 were added. Detailed routing went through 29,522, 4,860, 3,820 and 226
violations to 0.

Result
------

The final report after the second round reads +6.49 ps of setup (total 0), and the smallest
hold slack of its per-clock paths is +6.61 ps. It lists two pins over the slew limit::

    _150439_/B                            320.00  405.37  -85.37 (VIOLATED)
    _151190_/B                            320.00  323.25   -3.25 (VIOLATED)

Both nets have one load and are driven by a cell of the area recovery, a NAND2x1 that became a
NAND2xp33 (``_150438_`` and ``_151189_``). A scratch session on the first round's swaps read them
at 246.1 and 272.3 ps on global-routing estimates, within the limit, so the check session kept
them; detailed routing made them 1.65 and 1.19 times slower. The second round's repair does not
reach such a net: repair_design passes over a net whose driver pin is within the limit, the
split handles only nets of more than 40 loads, and the route step takes every wire off, so the
second detailed routing lays the nets anew. On the same estimates 227 of the 11,076 kept swaps
read over 150 ps. Commit 7dc89f9 took back every swap whose loads read more than 150 ps (274
swaps and 6.7 um2 in the first round of flow run 16), and that run's first detailed routing ran
out of memory (``runs/flow_16_area_slew.rst``). Commit 7389cdb keeps this run's first round and
strengthens such drivers in the second round instead.

The own checks (``make checks``) all passed::

    FOURSTATE PASS: no unknown control output, 10 control outputs in 8134 samples, 2000 core cycles after reset
    READOUT_LATENCY PASS: 7 core cycles at most (limit 7), 7 at least, 127552 samples in 8 runs
    TRANSFORM_SLACK PASS: eight_ltfs 2116 cycles (floor 2102, set hand-off model), other runs 2586 to 2586 cycles, 12 of 12 runs measured
    SLVT_SHARE PASS: 17106 SLVT of 258707 standard cells, 6.6% (16.0% without 151560 tap, fill and decap cells), limit 25%
    SCAN_CHAINS PASS: 16 chains of 864 to 865 flops (0.1%, limit 5%), 13832 of 13832 scan flops chained, 34 lockup latches, scan ports on the south edge
    SCAN_SHIFT PASS: 2072 bits through 16 chains of 864 to 865 flops, 21528 cells simulated
    PASS utilization            52.13% (52% planned, within 1 points), cells 14382 um2, macros 4926 um2, core 37036 um2, fill 16083 um2 left out
    FLOORPLAN CHECK PASS
    TREE_REPORT PASS: worst insertion 335.3 ps (limit 350), worst skew 72.7 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5761 hold-repair cells, 580.9 um2, 4.08% of 14230.3 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with /var/cache/nukus_r15/src/build/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb

The floorplan check's utilization passes for the first time on a routed layout: 52.13%, from
53.16% on release 1.0, with 107,147 cells in the layout (release 1.0: 107,095). The
hold-repair share rose from 3.97% to 4.08% because the standard-cell area fell (580.9 um2 of
hold cells against 580.1).

Not done
--------

- Sign-off did not run on this layout beyond its first checks (above), so the slew violations
  rest on the flow's final report, and the other checks' figures are not known for it.
- The ``make checks`` of commit 7249de8 did not yet run the product proof on the layout's
  netlist (added in commit e205206).
- The layout picture of this run was not kept.
