Flow run 17: area recovery with weak drivers strengthened in the second round
=============================================================================

Run 17 built commit 7389cdb, whose first ECO round is that of flow run 15 and whose second round
also strengthens weak drivers on the routed extraction (``runs/closure_utilization.rst``,
attempt 5). It restarted from the stage that the commit changes: a clone of 7389cdb with a copy
of flow run 15's build through the first round's final database, the ECO stamp set to the new
content so that the first round was not built again, and ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` on 10 flow threads from there. The first-round code of 7389cdb differs from
7249de8 only in the text of one log line, so a clean build of the commit gives the same
first-round database; that was not run. The run started at 00:54 and ended at 02:20.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - second ECO round
     - 5 min 22 s
     - not recorded
   * - second detailed routing, 0 violations
     - 41 min 16 s
     - 36.3 GB
   * - fill, final report and GDS
     - 4 min 30 s
     - 3.3 GB
   * - views, then ``make checks`` beside sign-off
     - about 34 min
     - not recorded

Second round
------------

On flow run 15's first-round extraction: -1.7 ps setup and -3.2 ps hold before the repair, 17
buffers for 13 slew violations, ``net20559: 144 loads split over 4 buffers``, three one-load nets
left to repair_design (FLW-0955), then::

    [INFO FLW-0962] Weak drivers over 200 ps: 50 strengthened, 0 without an allowed size.

(among them ``_150438_``, NAND2xp33 to NAND2x1, and ``_151189_``, the drivers of run 15's two
violations), 15 hold buffers, +11.9 ps setup and +10.2 ps hold after the repair, no shift-mode
hold violation (+10.4 ps), and 246 nets changed and 36 added. Detailed routing went through
29,783, 4,708, 3,674, 191, 28, 13, 13, 2 and 1 violations to 0. The final report read +5.17 ps of
setup and no pin over the slew limit.

Sign-off
--------

::

    SIGNOFF FAIL nukus_uls (not signed off): 27 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults, record

- ``rebuilt`` failed because the committed Liberty files were release 1.0's: 1 of 13 items
  passed (the LEF is equal); every model differs, for example in the block's area (19,426.0
  against 19,044.8 um2) and the input capacitance of ``cfg_arvalid`` (1.8435 against 1.7386 fF).
  The models of this run are committed with this record.
- ``record`` wrote this run's 17 figures to ``runs/signoff.csv`` and compared none.
- ``lock`` had nothing to compare, because the clone was not beside the folder that holds the
  specification's lock; the release runs so far were.

Every other check passed. ``electrical``: no pin over the limits, worst slew 288.4 ps at SS
(``_148452_/A2``, limit 320 ps). ``ir``: 0.849% on VDD and 0.823% on VSS. ``power``: 60.9 mW on
the workload at TT. ``drc``: none beyond a stock block's on the 84 windows drawn. ``routing``: 0
opens, shorts or rule violations. ``rtl``: 390 of 42,444 compare points on random cycles (575
on release 1.0).

.. list-table:: Worst slack by mode and corner, sign-off of flow run 17 (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional SS
     - +5.2 (``u_regs.cfg_sifs_samples[0]`` to ``u_sequencer.release_sum[31]``)
     - +9.4 (``scan_in[5]`` into the scan input of ``u_ifft.u_engine.operand_b_q[6]``)
   * - functional TT
     - +242.1
     - +11.0
   * - functional FF
     - +277.8
     - +8.8 (``u_mapper.d4_prod_q[9]`` into the scan input of ``twd_rdata[22]``)
   * - shift SS
     - +4,328.3
     - +7.3 (``u_mac_if.rd_gray[0]`` into its synchronizer)
   * - shift TT
     - +4,448.1
     - +8.9
   * - shift FF
     - +4,515.4
     - +8.8 (the same path as functional FF)

The own checks (``make checks``) all passed::

    FOURSTATE PASS: no unknown control output, 10 control outputs in 8134 samples, 2000 core cycles after reset
    READOUT_LATENCY PASS: 7 core cycles at most (limit 7), 7 at least, 127552 samples in 8 runs
    TRANSFORM_SLACK PASS: eight_ltfs 2116 cycles (floor 2102, set hand-off model), other runs 2586 to 2586 cycles, 12 of 12 runs measured
    SLVT_SHARE PASS: 17106 SLVT of 258677 standard cells, 6.6% (16.0% without 151530 tap, fill and decap cells), limit 25%
    SCAN_CHAINS PASS: 16 chains of 864 to 865 flops (0.1%, limit 5%), 13832 of 13832 scan flops chained, 34 lockup latches, scan ports on the south edge
    SCAN_SHIFT PASS: 2072 bits through 16 chains of 864 to 865 flops, 21528 cells simulated
    PASS utilization            52.14% (52% planned, within 1 points), cells 14383 um2, macros 4926 um2, core 37036 um2, fill 16082 um2 left out
    FLOORPLAN CHECK PASS
    TREE_REPORT PASS: worst insertion 334.8 ps (limit 350), worst skew 71.4 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5761 hold-repair cells, 580.9 um2, 4.08% of 14231.8 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with /var/cache/nukus_r17/src/build/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb
    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 73 s

``make signoff`` exits with status 2 because sign-off failed (``rebuilt``). ``make hold-risks``
ran beside the views on the same database. The layout picture is
``runs/flow_17_routed.png``.

Committed from this run
-----------------------

The twelve Liberty files in ``views/`` (``make update-views``; the LEF was equal), the record
``runs/signoff.csv``, the hold-repair table ``doc/hold_repair.rst`` (written by ``make checks``)
and the known-risk record ``runs/hold_risks.rst`` (``make hold-risks``), each generated at commit
7389cdb from this run's final database.

With those files committed (commit fa17907 checked out over this run's build), a partial
sign-off on the same build passed what the full one could not::

    PASS  rebuilt      13 of 13 items passed, 2 s
    PASS  placement    4 of 4 items passed, 19 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  record       7 of 7 items passed, 0 s
    SIGNOFF PARTIAL nukus_uls (not signed off): 4 passed; not run: lock, design, ...

``record`` compared only the figures of the checks that ran (7 of the 17).

Not done
--------

- This is not a release run: it started from flow run 15's first round rather than an empty
  build, and sign-off could not pass ``rebuilt`` before its models were committed. A run of
  ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of the commit that carries
  these views, beside the lock, is what signs the layout off.
- The integration notes (``doc/integration.rst``), the views page and the output load sweep
  still give release 1.0's figures (flow run 13); they were not measured again on this layout.
- The 200 ps margin of the driver strengthening rests on run 15's nets; of the layout's slews
  only sign-off's worst (288.4 ps at SS) was read.
