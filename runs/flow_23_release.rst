Flow run 23: the release run of release 1.2
===========================================

Run 23 built commit 0da5901 once from a clean clone, beside the specification's lock, with an
empty build folder, by ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on 10 flow
threads: synthesis, both ECO rounds, the views with the output stage session, the full sign-off
with the release bars beside ``make checks``, and then ``make prove-undecided`` on sign-off's own
list. It started at 15:53:17 and ended at 19:52:07 (3 h 59 min) with exit status 0. Nothing else
ran on the machine but for a single-core search script during placement.

.. list-table:: Stages of run 23
   :header-rows: 1

   * - Stage
     - End
     - Note
   * - final database (``run12_eco2/6_final.odb``)
     - 19:01:41
     - MD5 29c65723bdd64433f5ab89cbca978d81, equal to flow runs 20 to 22
   * - views
     - 19:18:37
     - all 13 LEF and Liberty files byte for byte equal to the committed ones
   * - sign-off and own checks
     - 19:46:16
     - side by side
   * - undecided proof
     - 19:52:07
     -

The first detailed routing took 53 min 03 s (39.8 GB peak) and the second 55 min 19 s (36.3 GB),
both longer than in run 22 (53 and 41 minutes) for the same result.

Result
------

::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 5 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  placement    4 of 4 items passed, 46 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  bench        18 of 18 items passed, 75 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  coverage     7 of 7 items passed, 154 s
    PASS  crossings    5 of 5 items passed, 224 s
    PASS  grid         7 of 7 items passed, 224 s
    PASS  lvs          7 of 7 items passed, 311 s
    PASS  electrical   13 of 13 items passed, 342 s
    PASS  parasitics   3 of 3 items passed, 348 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  corners      11 of 11 items passed, 351 s
    PASS  power        6 of 6 items passed, 720 s
    PASS  constrained  19 of 19 items passed, 807 s
    PASS  clocks       19 of 19 items passed, 807 s
    PASS  exceptions   3 of 3 items passed, 807 s
    PASS  sdc          23 of 23 items passed, 808 s
    PASS  macros       11 of 11 items passed, 854 s
    PASS  ir           2 of 2 items passed, 1043 s
    PASS  equiv        6 of 6 items passed, 1094 s
    PASS  gatesim      24 of 24 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 1159 s
    PASS  routing      6 of 6 items passed, 1183 s
    PASS  mutants      2 of 2 items passed, 1317 s
    PASS  rtl          7 of 7 items passed, 1625 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

The mutant check caught 90% of the drawn mutants and 85% of the control mutants, with lines at
99.22% and branches at 97.53%. Every own check passed::

    CHECK_OVERFLOW PASS: no overflow after global routing
    FOURSTATE PASS: no unknown control output, 10 control outputs in 8134 samples, 2000 core cycles after reset
    READOUT_LATENCY PASS: 7 core cycles at most (limit 7), 7 at least, 127554 samples in 8 runs
    TRANSFORM_SLACK PASS: eight_ltfs 2116 cycles (floor 2102, set hand-off model), other runs -1039 to 2586 cycles, 12 of 12 runs measured
    SLVT_SHARE PASS: 17106 SLVT of 258677 standard cells, 6.6% (16.0% without 151530 tap, fill and decap cells), limit 25%
    SCAN_CHAINS PASS: 16 chains of 864 to 865 flops (0.1%, limit 5%), 13832 of 13832 scan flops chained, 34 lockup latches, scan ports on the south edge
    SCAN_SHIFT PASS: 2072 bits through 16 chains of 864 to 865 flops, 21528 cells simulated
    FLOORPLAN CHECK PASS
    TREE_REPORT PASS: worst insertion 334.8 ps (limit 350), worst skew 71.4 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5761 hold-repair cells, 580.9 um2, 4.08% of 14231.8 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with .../run12_eco2/6_final.odb
    OUTPUT_LOADS PASS: 6 logs
    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 117 s
    PROVE_UNDECIDED PASS: 30 registers, 390 of 390 undecided bits, 415 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 145 s

The floorplan check read 52.14% utilization, and the hold-repair page regenerated from this
build differs from the committed one only in the commit of its header line.

Worst paths
-----------

.. list-table:: Worst register paths by mode and corner, sign-off of run 23
   :header-rows: 1
   :widths: 14 10 34 10 32

   * - Mode and corner
     - Setup (ps)
     - Setup path
     - Hold (ps)
     - Hold path
   * - functional SS
     - +5.2
     - ``u_regs.cfg_sifs_samples[0]`` to ``u_sequencer.release_sum[31]``
     - +9.4
     - ``scan_in[5]`` to ``u_ifft.u_engine.operand_b_q[6]`` (SI)
   * - functional TT
     - +242.1
     - ``scan_lockup_8`` to ``u_regs.desc_staged[5]`` (SI)
     - +11.0
     - ``scan_in[5]`` to ``u_ifft.u_engine.operand_b_q[6]`` (SI)
   * - functional FF
     - +277.8
     - ``scan_lockup_8`` to ``u_regs.desc_staged[5]`` (SI)
     - +8.8
     - ``u_mapper.d4_prod_q[9]`` to ``u_ifft.u_twiddle_table.twd_rdata[22]`` (SI)
   * - shift SS
     - +4,328.3
     - ``scan_lockup_30`` to ``u_output.u_timer.tx_q[1]`` (SI)
     - +7.3
     - ``u_mac_if.rd_gray[0]`` to ``u_mac_if.u_rd_gray_sync.stage1[0]``
   * - shift TT
     - +4,448.1
     - ``scan_lockup_30`` to ``u_output.u_timer.tx_q[1]`` (SI)
     - +8.9
     - ``u_mac_if.rd_gray[0]`` to ``u_mac_if.u_rd_gray_sync.stage1[0]``
   * - shift FF
     - +4,515.4
     - ``scan_lockup_30`` to ``u_output.u_timer.tx_q[1]`` (SI)
     - +8.8
     - ``u_mapper.d4_prod_q[9]`` to ``u_ifft.u_twiddle_table.twd_rdata[22]`` (SI)

Output paths had more margin at every corner: output setup +220.1 ps at worst (functional SS,
``scan_out[6]``) and output hold +39.8 ps (shift FF, ``mac_req_bytes[16]``).

Every figure equals flow runs 17 to 22: 101,351 cells after synthesis and 107,147 in the layout,
cell area 14,231.8 um2, die 276.48 x 140.40 um (38,818 um2), 0 router violations, static drop
0.849%, 60.9 mW at TT. ``record`` compared all 19 items with run 17's record, and ``make
picture`` on this build gave the committed ``runs/routed.png`` byte for byte. Every figure of
``runs/signoff.csv`` equals this run's report to the digits kept there, so that file stays as it
is.

Off-grid probe of the shift models
----------------------------------

On this build, ``scripts/output_load_sweep.tcl`` timed the shift models at SS, TT and FF with
5.005, 10.005, 25.005 and 40.005 fF added, the middles between the stage session's loads, as the
probe of the functional models had done (run record *Output tables from a session of the output
stages*). ``output_load_summary.py`` with those loads gave ``OUTPUT_LOADS PASS: 3 logs``: every
one of the 117 outputs lies within 0.2 ps of both models, with the table at most 0.27 ps off the
timed spread between the earliest and latest arrival (``scan_out[8]`` at TT, 25.005 fF).

Not done
--------

- Stage times other than the views, the sign-off and the two detailed routings were not read
  from this run.
- The DRC deck ran on the 84 windows that sign-off draws, and the kit has no LVS deck.
- CI (``.ci/run`` with an empty HOME) passed on 5a81212, which adds this record, in 18.6
  minutes after the run had ended.
- Later commits add records, documents and a search script that neither ``make`` nor sign-off
  runs, so they were not built again.
