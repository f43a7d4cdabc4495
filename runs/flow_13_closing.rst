Flow run 13: the closing run
============================

Run 13 is the flow at commit 03f658a built from a clean clone with an empty build folder, on 10
threads (``make final views``, then sign-off). ``make final`` took 2 h 29 min to the first round's GDS. Its variants keep the flow's default names
(``run12``, ``run12_eco`` and ``run12_eco2``), because the flow is run 12's. Its synthesized
netlist and its first round's final netlist are equal, byte for byte, to those of run 12,
which was built in a work folder, and its first round's final report gave the same +5.99 ps.

.. list-table:: Stage times (first round)
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
   * - synthesis
     - 3 min 37 s
     - 0.9 GB
   * - floorplan, grid
     - 1 min 50 s
     - 1.3 GB
   * - placement (global 10 min 45 s)
     - 21 min 44 s
     - 2.2 GB
   * - clock tree (with its shift-mode hold session)
     - 20 min
     - 2.8 GB
   * - global routing and its repair
     - 24 min 22 s
     - 3.7 GB
   * - first ECO round (functional, shift and route sessions)
     - 8 min
     - not recorded
   * - detailed routing, 0 violations
     - 62 min 4 s
     - 36.2 GB
   * - fill, final report and GDS
     - 7 min
     - 3.4 GB
   * - views (``make -j4 views``)
     - 8 min
     - about 1.7 GB a session

First round
-----------

The first round's ECO read -15.9 ps at SS before repair and +10.0 ps after it, with hold at
+13.9 ps, and changed 251 nets and added 11, as in run 12. Sign-off of that layout
(``variant = run12``, ``final = run12_eco``, 30 minutes with 12 jobs, with ``--record``) gave
SIGNOFF FAIL with 27 checks passing::

    FAIL  rebuilt      0 of 2 items passed, 0 s
            fail views/nukus_uls.lef: differs from build/flow/views/run12/nukus_uls.lef
            fail views/nukus_uls_*.lib: 6 files are committed and 12 built: nukus_uls_func_FF_early.lib, ...
    FAIL  electrical   11 of 13 items passed, 346 s
            fail slew/func/FF: 32 pins over; worst _164766_/A 0.3334 ns (at most 0.32), _164784_/A 0.3333 ns (at most 0.32)
            fail slew/shift/FF: 32 pins over; worst _164766_/A 0.3334 ns (at most 0.32), _164784_/A 0.3333 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 352 s
    PASS  rtl          7 of 7 items passed, 1794 s
            note: not a full proof: 390 of 42444 compare points rest on 20000 random cycles (u_ifft.u_engine.u_butterfly.ii_q[0][10], ...)
    SIGNOFF FAIL nukus_uls (not signed off): 27 passed; failed: electrical, rebuilt; not applicable: frozen, antenna, levels, faults, record

That sign-off was started before the views had been copied into ``views/``, so ``rebuilt``
compared run 9's committed views with run 13's. It was meant as a dry listing of the
``signoff`` target (``make -n``), but a recipe line that calls ``$(MAKE)`` runs under ``-n``
as well, and that line also starts ``signoff run``. Its figures went into ``runs/signoff.csv``
and are replaced by the second round's below.

The slew misses are the 32 farthest of 144 loads on ``net20559``, which a BUFx24 from
placement's repair drives across the butterfly's datapath. The first round's ECO repairs slew
on global-routing estimates, where the net was within its limit. In the extraction the loads
read 333 ps at FF (301 ps at TT, within 320), and the round's own report after routing showed
the same 333.38 ps. repair_design on the extracted layout (the second round's session) found
only three other nets, because the driver pin itself is within its limit. The second round now
splits such a net. Its functional session collects the load pins that
``report_check_types -max_slew`` gives, groups each net's loads by k-means over their
positions (one group for every 40 loads; k-means does not cap a group's size, and the unit test
in the run record *ECO net split: unit test on synthetic nets* found groups of up to 50 loads) and drives each group from a BUFx12f placed at its
centre (``split_slow_nets`` in ``flow/eco.tcl``). A scratch session on run 12's identical layout
split the 144 loads over four buffers, with no slew violation left on placement estimates.

Everything else passed on the first round: setup +5.99 ps at SS (``u_regs.cfg_sifs_samples[0]``
to ``u_sequencer.release_sum[31]``), hold +1.37 ps at worst (shift mode at FF, ``scan_in[4]``
into ``u_output.u_rotator.sin_q_high[13]``), 0.85% static drop, 61.0 mW at TT, DRC (84 of 420
windows), LVS, crossings, equivalence, the RTL comparison (390 of 42,444 points on random
cycles, the Booth products), gate-level simulation, structure and the rest. Utilization is
53.15% in sign-off's count.

Second round
------------

The second round ran with the flow at commit 9db7948 in the same build, by the Makefile's
recipe for ``run12_eco2`` (the first round was not rebuilt, because the change to
``flow/eco.tcl`` acts only on a routed start). Its sessions took 8 minutes::

    [INFO FLW-0950] functional mode before the ECO
    worst slack max 6.0
    worst slack min -0.7
    [INFO RSZ-0034] Found 3 slew violations.
    [INFO FLW-0956] net20559: 144 loads split over 4 buffers
    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO FLW-0950] functional mode after the ECO
    worst slack max 10.4
    worst slack min 10.2
    [INFO FLW-0950] shift mode after the ECO
    worst slack min 10.6
    [INFO FLW-0951] ECO: 72 nets changed and 19 nets added, their wires taken off.

Detailed routing took 65 min 43 s (36.9 GB, beside a CI run) and ended with 0 violations, and
the final report read +3.50 ps at SS (first round +5.99 ps). ``make -j4 views`` took 4 minutes,
and ``make update-views`` copied the LEF and the twelve Liberty files into ``views/`` (commit
b55c13b). Sign-off (``signoff run signoff/nukus_uls.toml -j 12 --record``, 40 minutes beside
``make checks``) gave::

    SIGNOFF PASS nukus_uls: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Worst slack by mode and corner, sign-off of the second round (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - functional SS
     - +3.5 (``u_regs.cfg_sifs_samples[0]`` to ``u_sequencer.release_sum[31]``)
     - +18.2
   * - functional TT
     - +255.3
     - +17.9
   * - functional FF
     - +287.7
     - +8.6 (a symbol bank's ``wdata_q[14]`` into its SRAM's ``wd_in[14]``)
   * - shift SS
     - +4,345.7
     - +11.5
   * - shift TT
     - +4,461.8
     - +12.5
   * - shift FF
     - +4,524.8
     - +8.6 (the same SRAM input)

.. list-table:: First and second round
   :header-rows: 1

   * - Figure
     - First round
     - Second round
   * - Setup at SS (sign-off)
     - +5.99 ps
     - +3.50 ps
   * - Hold, worst (sign-off)
     - +1.37 ps (shift FF)
     - +8.61 ps (FF)
   * - Loads over the slew limit at FF
     - 32
     - 0
   * - Cells in the layout
     - 107,076
     - 107,095
   * - Utilization (sign-off)
     - 53.15%
     - 53.16%
   * - Sign-off
     - FAIL (electrical, rebuilt)
     - PASS

The project's own checks (``make checks``) of the second round pass except utilization::

    FOURSTATE PASS: no unknown control output, 10 control outputs in 8134 samples, 2000 core cycles after reset
    READOUT_LATENCY PASS: 7 core cycles at most (limit 7), 7 at least, 127552 samples in 8 runs
    TRANSFORM_SLACK PASS: eight_ltfs 2116 cycles (floor 2102, set hand-off model), other runs 2586 to 2586 cycles, 12 of 12 runs measured
    SLVT_SHARE PASS: 17082 SLVT of 251850 standard cells, 6.8% (16.0% without 144755 tap, fill and decap cells), limit 25%
    SCAN_CHAINS PASS: 16 chains of 864 to 865 flops (0.1%, limit 5%), 13832 of 13832 scan flops chained, 34 lockup latches, scan ports on the south edge
    SCAN_SHIFT PASS: 2072 bits through 16 chains of 864 to 865 flops, 21525 cells simulated
    FAIL utilization            53.16% (52% planned, within 1 points), cells 14762 um2, macros 4926 um2, core 37036 um2, fill 15703 um2 left out
    FLOORPLAN CHECK FAIL (1)
    TREE_REPORT PASS: worst insertion 336.6 ps (limit 350), worst skew 71.6 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5753 hold-repair cells, 580.1 um2, 3.97% of 14610.1 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with .../run12_eco2/6_final.odb

``make hold-doc`` and ``make hold-risks`` wrote ``doc/hold_repair.rst`` and
``runs/hold_risks.rst`` from this layout.

The SLVT figures differ between the checks because ``slvt_share.py`` counts the 251,850 cells
with fill, and the floorplan check counts 107,095 without.

Not done
--------

- Both rounds were not built from one clean checkout of one commit. A ``make signoff`` from a
  clean checkout of the landed commit builds them in one go and is the release run's job.
- Utilization misses 52% within one point by 0.16 points. The die is at the specification's
  area goal, so the cells would have to shrink. Area recovery was tried once in a scratch
  session on run 12's layout (``repair_timing -recover_power 100``), which crashed (exit 139)
  before it reported a result.
- The views page and the integration notes were not brought up to run 13's figures.
- The split of slow nets was seen to act on one net of this layout. Its k-means grouping was not
  tested on other nets or layouts, and a net with fewer than 41 loads over the limit is left to
  repair_design with a warning (FLW-0955).
