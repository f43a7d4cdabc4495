Flow run 14: the release run
============================

Run 14 is release 1.0 built once from a clean clone of commit 30fc7b9 with an empty build
folder, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow threads. It built
synthesis, both ECO rounds and the views in one go, then ran the full sign-off with the release
bars beside the project's own checks. It started at 13:53 and ended at 18:28 (4 h 35 min). The
flow inputs of 30fc7b9 are those of run 13's second round (commit 9db7948, views at b55c13b),
and the later commits changed documents and scripts that the flow does not read.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 4 min 36 s
     - 0.9 GB
   * - floorplan, grid
     - 1 min 46 s
     - 1.3 GB
   * - placement (global 9 min 34 s)
     - 19 min 44 s
     - 2.2 GB
   * - clock tree (with its shift-mode hold session)
     - about 20 min
     - 2.8 GB
   * - global routing and its repair
     - 21 min 55 s
     - 3.7 GB
   * - first ECO round (functional, shift and route sessions)
     - 7 min
     - not recorded
   * - first detailed routing, 0 violations (a CI run beside it for 30 minutes)
     - 65 min 43 s
     - 36.4 GB
   * - fill, final report and GDS
     - 7 min
     - 3.4 GB
   * - second ECO round
     - about 9 min
     - not recorded
   * - second detailed routing, 0 violations
     - 60 min 55 s
     - 36.8 GB
   * - fill, final report and GDS
     - 6 min
     - 3.4 GB
   * - views (one session at a time)
     - about 17 min
     - about 1.7 GB a session
   * - sign-off (12 jobs) beside ``make checks``
     - 36 min
     - not recorded

Result
------

Sign-off gave::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults

The ``record`` check, which run 13 could not judge because its sign-off wrote the record,
compared the 17 recorded figures of ``runs/signoff.csv`` (run 13) and passed with all 19 items.
``rebuilt`` found the committed LEF equal and 0 entries different in each of the twelve
committed Liberty files. The ``make signoff`` command itself exits with status 2, because
``make checks`` fails on the floorplan check's utilization, as it did on run 13::

    FAIL utilization            53.16% (52% planned, within 1 points), cells 14762 um2, macros 4926 um2, core 37036 um2, fill 15703 um2 left out
    FLOORPLAN CHECK FAIL (1)

Every other own check passed with run 13's figures::

    FOURSTATE PASS: no unknown control output, 10 control outputs in 8134 samples, 2000 core cycles after reset
    READOUT_LATENCY PASS: 7 core cycles at most (limit 7), 7 at least, 127552 samples in 8 runs
    TRANSFORM_SLACK PASS: eight_ltfs 2116 cycles (floor 2102, set hand-off model), other runs 2586 to 2586 cycles, 12 of 12 runs measured
    SLVT_SHARE PASS: 17082 SLVT of 251850 standard cells, 6.8% (16.0% without 144755 tap, fill and decap cells), limit 25%
    SCAN_CHAINS PASS: 16 chains of 864 to 865 flops (0.1%, limit 5%), 13832 of 13832 scan flops chained, 34 lockup latches, scan ports on the south edge
    SCAN_SHIFT PASS: 2072 bits through 16 chains of 864 to 865 flops, 21525 cells simulated
    TREE_REPORT PASS: worst insertion 336.6 ps (limit 350), worst skew 71.6 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5753 hold-repair cells, 580.1 um2, 3.97% of 14610.1 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with /work/release/build/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb

.. list-table:: Worst slack by mode and corner, sign-off of the release run (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional SS
     - +3.5 (``u_regs.cfg_sifs_samples[0]`` to ``u_sequencer.release_sum[31]``)
     - +18.2 (``u_mapper.part[2][4]`` into a bank's ``wdata_q[16]`` scan input)
   * - functional TT
     - +255.3
     - +17.9
   * - functional FF
     - +287.7
     - +8.6 (a symbol bank's ``wdata_q[14]`` into its SRAM's ``wd_in[14]``)
   * - shift SS
     - +4,345.7
     - +11.5 (``u_mac_if.rd_gray[0]`` into its synchronizer)
   * - shift TT
     - +4,461.8
     - +12.5
   * - shift FF
     - +4,524.8
     - +8.6 (the same SRAM input)

The ECO sessions printed the same lines as run 13's (first round -15.9 ps before repair and
+10.0 ps after it; second round 6.0 and -0.7 ps before, ``net20559: 144 loads split over 4
buffers``, 13 hold buffers, 72 nets changed and 19 added), and the final reports read +5.99 ps
after the first round and +3.50 ps after the second. The synthesized netlist has the MD5 sum
``366de7ad...`` that the product proof's own synthesis gave.

Beside the run
--------------

A CI run went beside the first detailed routing. A scratch detailed routing of the area trial
(``runs/closure_utilization.rst``) was started beside the second one with the lowest priority
for the out-of-memory killer, and was killed at 14.8 GB when the machine's 47 GB ran out, as
intended. The release run's processes were not touched, and its second routing ended with 0
violations. Three single-thread timing sessions of the output load sweep (run record *Views of
the closing run*) went beside the sign-off.

Against the README
------------------

Every figure of the README's targets table, taken from run 13's second round, is repeated by
this run: the bench's 5,146, 1,350 and 1,535 core cycles, readout latency 7, transform slack
2,116 cycles, 101,351 cells after synthesis and 107,095 in the layout, SLVT 6.8% and 16.0%,
every slack above, hold-repair cells 3.97% (5,753 cells, 580.1 um2), insertion 336.6 ps and skew
71.6 ps, the die of 276.48 x 140.40 um and 53.16%, the scan chains, the worst slew of 300.4 ps at
FF, 0 router violations, DRC on 84 of 420 windows with no judged marker, IR drop 0.85% at 61.0 mW,
575 of 42,444 compare points on random cycles, and 13 of 13 rebuilt views. Two entries differ in
form only. Sign-off now counts 30 passed checks, because ``record`` applies to a run that does
not write the record. The second detailed routing took 61 minutes against run 13's 66, which
ran beside a CI run.

Not done
--------

- The utilization miss stands (``runs/closure_utilization.rst``).
- The DRC deck ran on the 84 windows that sign-off draws, and the kit has no LVS deck.
- Peak memory of the ECO sessions and of sign-off was not recorded.
