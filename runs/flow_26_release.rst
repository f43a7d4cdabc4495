Flow run 26: the clock balance of the second ECO round
======================================================

Flow run 25 (``runs/flow_25_release.rst``) passed sign-off but missed the own tree report:
clk_core 84.7 ps of skew at SS and clk_scan 88.7 ps, against the 80 ps limit. Run 26 finds the
cause, adds a clock balance to the second ECO round (910bd84) and lays the block out again from
that round on.

Cause
-----

A session on run 25's final database with its extraction read the late arrival of the rising
clock at every one of clk_core's 12,742 register and SRAM clock pins at SS, and grouped them
by the clock gate or SRAM clock buffer above them:

.. list-table:: clk_core arrivals at SS on run 25's final layout (ps)
   :header-rows: 1

   * - Subtree
     - Pins
     - Earliest
     - Latest
   * - free tree (no clock gate)
     - 11,178
     - 266.5
     - 305.6
   * - output unit, datapath gate
     - 533
     - 252.4
     - 293.8
   * - IFFT set 1 gate
     - 300
     - 268.6
     - 300.6
   * - twiddle table gate
     - 116
     - 274.0
     - 301.5
   * - IFFT set 2 gate
     - 301
     - 281.7
     - 292.1
   * - IFFT set 0 gate
     - 300
     - 291.8
     - 321.6
   * - SRAMs 3 to 13
     - 11
     - 290.2
     - 310.0
   * - SRAMs 0 to 2 (IFFT set 0)
     - 3
     - 330.9
     - 337.1

The early end is the output unit's datapath gate, which hangs on the first level of the tree
with no delay buffer in front of it. The late end is the first IFFT set: its gate sits behind a
delay buffer of the tree builder (``delaybuf_0_clk_core``, 22 ps, shared with the twiddle
table's gate), its first-level net drives 16 loads (61.8 fF, 76.6 ps of slew), and its three
SRAM clock buffers, which ``flow/post_cts.tcl`` hangs on that net after the tree is built, sit
at its far end (38.5 ps of wire to ``clkbuf_sram_0``). The tree builder balanced the gated
subtrees on placement estimates before the SRAM buffers existed, so no single setting of the
tree step shows the error before routing.

Fix
---

The second ECO round now starts with a step ``skew`` (``flow/eco.tcl``, floorplan page, section
Clock balance in the second round). It reads the first round's routed layout with its
extraction, and moves whole subtrees: later by a BUFx12f in front of a clock gate or SRAM clock
buffer, earlier by taking its clock input from ahead of the tree buffer that drives it. It
predicts each move's effect from the arrivals and keeps those that narrow the widest spread over
all four clocks at the slow and fast corners. Its log on run 26:

::

    [INFO FLW-0990] Clock pins before the balance: slow 252.2 to 333.6 ps (81.4), fast 152.4 to 211.0 ps (58.6).
    [INFO FLW-0996] A BUFx12f in front of a clock input adds 31.9 ps at the slow corner and 17.9 ps at the fast corner.
    [INFO FLW-0992] Move u_output.u_datapath_gate.icg later: widest spread 67.9 ps predicted.
    [INFO FLW-0992] Move u_ifft.gen_set\[0\].u_gate.icg earlier: widest spread 57.6 ps predicted.
    [INFO FLW-0974] Clock pins after the balance, the changed nets unextracted: slow 262.2 to 321.6 ps (59.4), fast 157.0 to 198.7 ps (41.7).

A first version tried each move on the netlist and timed it, and undid the ones it did not keep;
the undone nets lost their extraction in the timer, which moved the arrivals of every pin below
them, so the step now predicts from the unchanged timing and changes the netlist once.

The run
-------

Run 26 is run 25's build folder (a clean clone of 56e2dcb, ``runs/flow_25_release.rst``) at
910bd84. Synthesis, floorplan, placement, tree, global routing and the first ECO round have
inputs of equal content to run 25's, and the skew step runs only in the second round, so
``make final NUM_CORES=10`` was given the first round's three results as old files (``-o``)
and ran the second round, its detailed routing, the final report and the GDS: 22:21 to 23:36
(1 h 15 min). A build from a clean checkout runs the same stages from synthesis on.

.. list-table:: Flow figures of run 26
   :header-rows: 1

   * - Stage
     - Figure
   * - up to the first ECO round
     - run 25's (placement 51%, no overflow, first detailed routing 0 violations)
   * - clock balance
     - 2 moves, widest spread 81.4 ps to 57.6 ps predicted at the slow corner
   * - second ECO round
     - 57 weak drivers strengthened, 38 hold buffers; functional setup -2.6 ps before and +25.8 ps after, hold -8.9 ps before and +10.1 ps after (first round's extraction); shift hold +6.3 ps before and +10.1 ps after
   * - second detailed routing
     - 0 violations, 1 h 0 min, 38.8 GB
   * - final report
     - setup +22.21 ps (flow SDC), 52% utilization (19,399 um2); database MD5 d5d9b3e6d308b75b257254299ae4e668

The picture of the routed layout is ``runs/flow_26_routed.png``.

.. list-table:: Clock trees of run 26 (tree report, ps)
   :header-rows: 1

   * - Mode and corner
     - Clock
     - Earliest
     - Insertion
     - Skew
   * - func SS
     - clk_core
     - 266.6
     - 314.0
     - 47.4
   * - func TT
     - clk_core
     - 198.6
     - 243.2
     - 44.6
   * - func FF
     - clk_core
     - 159.6
     - 207.2
     - 47.6
   * - shift SS
     - clk_scan
     - 266.6
     - 320.7
     - 54.1
   * - shift TT
     - clk_scan
     - 202.0
     - 255.7
     - 53.7
   * - shift FF
     - clk_scan
     - 165.7
     - 222.5
     - 56.7

::

    TREE_REPORT PASS: worst insertion 320.7 ps (limit 350), worst skew 56.7 ps (limit 80), 15 clock reports

clk_cfg, clk_mac and clk_tx have at most 8.0 ps of skew. The step predicted 57.6 ps for the
spread of all four clocks together at the slow corner on the first round's layout; on the
routed result the tree report reads 54.1 ps for clk_scan at SS and 56.7 ps at FF.

Views and hold pages
--------------------

``make -j6 views`` with the generator of 4bdc3bd built the views in about 10 minutes, and
``make update-views``, ``make hold-doc``, ``make hold-risks`` and ``make picture`` wrote the
files committed at be65a71. The hold-repair cells are 5,827 (586.7 um2), 4.10% of 14,322.3 um2
of standard cells.

The wire sessions passed, and their summaries list where the delay calculation steps between
two loads 0.01 fF apart. The tables keep those steps as timed, so inside such a window a table
can read a delay that is not the block's own at loads on either side:

.. list-table:: Largest steps kept in the tables of run 26
   :header-rows: 1

   * - Corner (both modes)
     - Largest step between neighbouring loads
     - Earliest delays lowered to the latest
   * - SS
     - 7.47 ps (``cfg_irq`` earliest fall, 89.00 to 89.01 fF added)
     - 428, largest by 0.75 ps
   * - TT
     - 88.07 ps (``scan_out[1]`` latest fall, 85.02 to 85.03 fF added; the latest delay lies up to 88.07 ps below a smaller load's up to 85.07 fF)
     - 321, largest by 0.85 ps
   * - FF
     - 50.11 ps (``scan_out[7]`` latest fall, 65.33 to 65.34 fF added)
     - 1,031, largest by 78.85 ps (``scan_out[9]`` earliest rise, 75.89 fF added)

A latest delay below a smaller load's is optimistic for setup at the chip inside that window,
and it lies at loads of 65 to 86 fF added on scan outputs. This was read from the wire logs and
not probed further.

``make clock-window``: clk_cfg may lag clk_core by 40.8 ps and lead it by 31.7 ps at the pins
(integration notes, section Clocks).

First sign-off: one hold miss
-----------------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at be65a71 on the second round's final
database (``run12_eco2``) gave SIGNOFF FAIL with 28 checks passed and ``slack`` failed::

    fail hold/func/FF: -0.002841 ns (at least 0), u_ifft.u_twiddle_table.wdata_q[25]$_DFFE_PP_/QN to u_ifft.u_twiddle_table.u_twiddle.macro/wd_in[25]; 1 of 28426 endpoints miss, by 0.002841 ns in all
    fail hold/shift/FF: -0.002841 ns (at least 0), u_ifft.u_twiddle_table.wdata_q[25]$_DFFE_PP_/QN to u_ifft.u_twiddle_table.u_twiddle.macro/wd_in[25]; 1 of 28476 endpoints miss, by 0.002841 ns in all
    figures: ... setup_slack_ns=0.022207 hold_slack_ns=-0.002841 ...

The path runs from the register through ``_100566_`` (INVx1, RVT) and ``place18528`` (BUFx2,
LVT) into the SRAM, whose typical-only model asks for 50 ps of hold and takes the 10% derate.
The twiddle table's gate stays behind the delay buffer that the balance took the first IFFT
set's gate away from, and the second round's routing left the path short of the margin that the
round had repaired it to on the first round's extraction. The own checks beside that run passed
(floorplan, tree report, hold table 4.10%, views, output loads, SLVT 6.6%, scan chains of 868 to
869 flops, scan shift, four-state, readout latency 7, transform slack 2,116 cycles). The product
proof on the layout's netlist and ``make prove-undecided`` found no netlist
(``run12_vt/6_final.v``), because the Makefile of the next commit, which names the new final
variant, was pulled into the build's checkout while that run was still going; both ran again in
the next sign-off run.

Threshold swaps
---------------

The fix for such a miss is the new variant ``run12_vt`` (08b0bcd and f9df31b, floorplan page,
section Threshold swaps for hold): cells on paths under 5 ps of hold take their slower
threshold flavour, which has the same layout, and the routed database keeps every wire. On
run 26 the flow timed the miss at -2.8 ps too, as sign-off did:

::

    [INFO FLW-0976] func: place18528 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R, hold at u_ifft.u_twiddle_table.u_twiddle.macro/wd_in[25] -2.8 to 1.0 ps.
    [INFO FLW-0976] func: u_ifft.u_twiddle_table.wdata_q\[25\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold at u_ifft.u_twiddle_table.u_twiddle.macro/wd_in[25] 1.0 to 8.6 ps.
    [INFO FLW-0976] func: u_output.u_fifo.memory\[9\]\[23\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold at u_output.u_nco.cos_4[10]$_DFF_P_/SI 4.0 to 14.0 ps.
    [INFO FLW-0976] func: u_output.phase\[5\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold at u_output.u_nco.phase_q[5]$_DFFE_PP_/D 3.4 to 12.0 ps.
    [INFO FLW-0977] func: 4 swaps on 3 endpoints under 5.0 ps; worst setup 22.2 ps, worst hold 5.2 ps after them.
    [INFO FLW-0977] shift: 0 swaps on 0 endpoints under 5.0 ps; worst setup 4268.6 ps, worst hold 9.7 ps after them.

The first form of the step (08b0bcd) left the launching register alone and stopped at +1.0 ps
on the twiddle path, since the inverter is RVT already; f9df31b tries the register last. The
flow's shift-mode session does not time the registers behind the clock gates (OpenSTA passes no
rising edge through a gate whose test enable is held at 1), which sign-off does.

The variant's first finish step stopped at the end of the final report (``mv: cannot stat
.../6_report.tmp.log``) after writing every result; the cause was not found. With the GDS
removed, ``make final`` ran the finish and GDS steps again without an error, and the final
database has the same MD5 sum both times (f962b8853033fcdaf81b33d7d52d67f4). The tree report on
it is unchanged (56.7 ps at worst, 320.7 ps of insertion), the hold-repair cells are 5,827
(4.10%), ``make clock-window`` gives the same 40.8 ps lag and 31.7 ps lead, and the views and
hold pages of this final layout were committed with this record's first part.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` at c9c9c0b on the threshold-swap variant
(make given the first round's results as old files, so it rebuilt nothing) gave SIGNOFF PASS
with 29 checks passed and wrote ``runs/signoff.csv``::

    figures: bench_transform_cycles=5146 bench_fill_cycles=1350 bench_turnaround_cycles=1535 bench_slack_cycles=200 synth_cells=1.0211e+05 die_area_um2=38818 core_area_um2=37036 cell_area_um2=14322 wire_length_um=6.248e+05 power_mw=61.169 period_ns=1 setup_slack_ns=0.022207 hold_slack_ns=0.004102 timed_endpoints=57197 exceptions=19 excepted_endpoints=511 max_delays_ns=11.1
    SIGNOFF PASS nukus_uls: 29 passed; not applicable: frozen, antenna, levels, faults, record

.. list-table:: Worst slack of run 26 by mode and corner, sign-off (ps)
   :header-rows: 1

   * - Check
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - setup
     - +22.2
     - +235.2
     - +267.1
     - +4,268.6
     - +4,396.2
     - +4,466.5
   * - hold
     - +17.5
     - +12.0
     - +5.2
     - +13.9
     - +6.8
     - +4.1

The worst setup path runs inside the LDPC encoder (``u_ldpc.out_state[1]`` to
``u_ldpc.fetch[55]``). The worst hold paths run from ``u_mapper.pilot_pos[0][5]`` into a scan
input in the NCO (functional mode) and from the input ``mac_tdata[35]`` into
``u_mac_if.in_data[35]`` (shift mode). The twiddle SRAM path that failed before the swaps is no
longer the worst at FF.

Every own check beside that run passed:

::

    FLOORPLAN CHECK PASS
    TREE_REPORT PASS: worst insertion 320.7 ps (limit 350), worst skew 56.7 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5827 hold-repair cells, 586.7 um2, 4.10% of 14322.3 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with /work/rel25/build/flow/results/asap7/nukus_uls/run12_vt/6_final.odb
    OUTPUT_LOADS PASS: 6 logs
    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 102 s
    PROVE_UNDECIDED PASS: 38 registers, 576 of 576 undecided bits, 759 cut points and 350 undefined RTL bits, 34 lockup latches only in the netlist accepted, 175 s

The scan chains (16 of 868 to 869 flops), scan shift, SLVT share (6.6%), four-state, readout
latency (7 cycles) and transform slack (2,116 cycles) passed too. The floorplan check reads
52.38% utilization.

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on the same build at 420a183 (the
record committed) rebuilt nothing and gave SIGNOFF PASS with the release bars, 30 checks passed,
``record`` compared equal (19 of 19) and ``rebuilt`` 13 of 13::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults

Its RTL comparison left the same 576 of 42,652 points on random cycles, and the own checks
beside it gave the same results as above (``make prove-undecided``: 576 of 576 in 184 s).
420a183 is release 1.3, tagged ``v1.3``.

Not checked
-----------

No chip-level timing of the block was run. Run 26 was not built from a clean checkout in one
go: its stages up to the first ECO round are run 25's. Hold at FF is +4.1 ps in sign-off (shift
mode, from the input ``mac_tdata[35]``), thinner than release 1.2's +8.8 ps.
