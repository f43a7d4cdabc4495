Second pass to GDS (run 7)
==========================

Run 7 is the second pass from synthesis to GDS and the first with the timing ECO. It was built
from the RTL of commit f288b38 with the flow of commit 9b25ccd, on 10 threads, and a full
sign-off run followed on the final database. The changes against run 4 answered what run 4's
sign-off had found:

* each SRAM gets its own leaf buffer beside its clock pin, driven from the parent of its
  registers' leaf, instead of hanging on that leaf (clock slew of 65 ps at TT, SRAMs up to 80 ps
  late);
* the small trees' root chains are sized for the least mismatch at SS and FF together, and a
  second session repairs hold with the shift SDC after the tree (shift hold -14.7 ps at FF);
* from the tree on, the flow's SDC drops the setup paths from scan_en, which neither sign-off
  mode has and which took most of run 4's repair after global routing;
* global routing reduces M2 by 55% and M3 by 45% (run 6);
* ``make eco`` repairs both sign-off modes, one SDC a session, before detailed routing.

Clock tree
----------

The root chains came out as intended, within 10.5 ps of clk_core at SS and 16.7 ps at FF::

    [INFO FLW-0943] clk_core mean insertion 286.6 ps at the slow corner, 181.1 ps at the fast corner.
    [INFO FLW-0944] clk_cfg mean insertion 297.1 ps at the slow corner and 173.4 ps at the fast corner after 8 root buffers.
    [INFO FLW-0944] clk_mac mean insertion 281.7 ps at the slow corner and 164.4 ps at the fast corner after 7 root buffers.
    [INFO FLW-0944] clk_tx mean insertion 276.7 ps at the slow corner and 169.8 ps at the fast corner after 5 root buffers.

The repair after the tree inserted 5,363 hold buffers (run 4: 3,864, because the banks are no
longer clocked late) and left setup at -61.7 ps on the rotator. The shift-mode session then
found 22 endpoints at -28.7 ps and fixed them with 28 buffers (worst +15.0 ps).

Global routing and ECO
----------------------

Global routing left no overflow, with 22.4% of the tracks used. The layer reductions moved the
demand as run 6 had shown (M2 235,568 tracks, M3 360,895, M4 230,070, M5 130,485). Setup read
-88.6 ps on global-routing parasitics before the stage's repair and -75.4 ps after it. A
separate session showed that the stock reductions give the same figure (-91.7 ps), so the
layers are not the cause. The worst endpoints were the rotator's first multiply stage, then
LDPC parity storage and butterfly registers at about -60 ps, which the repair cleared.

.. list-table:: ECO sessions (global-routing parasitics, SS and FF)
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Cells added
   * - functional, before
     - -75.8
     - -1,159.5
     - 5.4
     -
   * - functional, after
     - -68.6
     - -902.6
     - 11.2
     - 98 buffers, 1 hold buffer, 566 resized
   * - shift, before and after
     - met
     - 0
     - 9.0, then 11.8
     - 1 hold buffer

34 endpoints were left failing, the worst in the rotator. The last session took the wires off 1,952
changed and 104 new nets. Detailed routing then took about an hour (35 GB during its second pass) and ended clean
(25,576 violations after the first pass against 31,166 in run 4, 3,855 after the second, then
0). Run 4 had taken 78 minutes. The flow's final report read -33.5 ps and -386 ps at SS.

Sign-off
--------

``signoff run signoff/nukus_uls.toml --record`` on the final database took 50 minutes and
ended SIGNOFF FAIL with 22 checks passing::

    PASS  lock size placement structure design grid bench coverage crossings parasitics corners
          lvs equiv macros power exceptions constrained sdc gatesim routing mutants goals
    FAIL  slack        setup/func/SS: -0.033485 ns, u_ifft.rd_data[18]$_DFFE_PP_/QN to
                       u_output.u_rotator.cos_i_low[21]$_DFF_P_/D; 27 of 27719 endpoints miss
    FAIL  ir           drop/VSS: 2.1396 % (at most 2), 15 mV at u_sequencer.u_desc_table.macro
    FAIL  drc          rule/M7.W.2: 19 of 'Max. horizontal width of M7 : 640nm'
    FAIL  rtl          registers: 6529 of 13485 registers' next states differ from the RTL
    FAIL  electrical, clocks: only on run 4's pending rows, which nothing fails any more

Shift-mode hold, the clock slew and the data slew that run 4 missed now pass. Sign-off's own
extraction gave the same setup figure as the flow's final report.

.. list-table:: Worst paths by mode and corner (sign-off, ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func SS
     - -33.5
     - ``u_ifft.rd_data[18]`` to ``u_output.u_rotator.cos_i_low[21]``
     - 16.0
     - ``tx_sample_count[3]`` to ``u_output.u_timer.sample_count[3]``
   * - func TT
     - 231.1
     - ``u_ldpc.z[0]`` to ``u_ldpc.gather[140]``
     - 8.4
     - the same input
   * - func FF
     - 293.0
     - ``scan_lockup_6/Q`` to ``u_regs.write_strb[3]/SI``
     - 3.3
     - the same input
   * - shift SS
     - 4,334.5
     - ``scan_lockup_30/Q`` to ``u_output.u_timer.tx_q[9]/SI``
     - 14.2
     - the same input
   * - shift TT
     - 4,449.9
     - the same lockup path
     - 6.1
     - the same input
   * - shift FF
     - 4,514.2
     - the same lockup path
     - 3.2
     - the same input

The closest hold path in every mode and corner is the RF timing unit's sample count, an input
on clk_tx, into its register.

The worst failing endpoints that the report lists are all rotator product registers. The rotator path is about 30 gate levels (the IFFT's transport register, the wire across the
die and a 16 x 7 product), and neither the next stage (0 to 17 ps after the tree) nor the one
after it (about 60 ps) had time to lend. The RTL now registers the sample ahead of the products
(commit 4754cbc, readout latency 7 of 7), which the next pass builds.

The VSS drop peaks at the descriptor SRAM, the one 128x64, which stands alone in the west half.
Its current reaches the grid at one node 15.0 mV down, while every bank and cell stays under
3.3 mV. Two M9 straps of each net cross it, but the grid placed M4-to-M9 stacks on only four of
its 28 VSS bars under each strap, all in the gaps between the macro's M8 straps (at y 105 to 106
and 113 to 114 um). The bars under a VDD M8 strap get no VSS stack, and those under a VSS M8 strap
join through M8. Why the same grid keeps the banks under 0.5% is not known yet. The workload's power was 60.1 mW at TT, about twice the figure that the
grid was sized for.
The M7 markers lie inside the banks. The SRAM grid joins each macro's horizontal M4 supply bars
to the horizontal M8 straps above them, so the stacked vias' M7 pads run along the whole
overlap. The DRC deck sampled 87 of 435 windows, so 19 is not a full count. The RTL comparison
could not pair 423 RTL registers (such as ``u_ifft.readout_pick_q``) and 336 registers that
synthesis named ``_NNNNNN_``, and it found 7 registers with a different next state
(``u_ldpc.data_tones[0]`` to ``[5]`` and ``u_ifft.readout_pick_q[0]``). Equivalence with the
synthesized netlist and the bench on both netlists from random starts pass, so the difference
lies between the RTL and the synthesized netlist, and it has not been traced yet.

Own checks
----------

``make checks`` on the final database with the final report's extraction::

    FOURSTATE PASS: no unknown control output, 10 control outputs in 8134 samples, 2000 core cycles after reset
    READOUT_LATENCY PASS: 6 core cycles at most (limit 7), 6 at least, 127552 samples in 8 runs
    TRANSFORM_SLACK PASS: eight_ltfs 2116 cycles (floor 2102, set hand-off model), other runs 2586 to 2586 cycles, 12 of 12 runs measured
    SLVT_SHARE PASS: 20587 SLVT of 259751 standard cells, 7.9% (20.0% without 156634 tap, fill and decap cells), limit 25%
    SCAN_CHAINS PASS: 16 chains of 843 to 844 flops (0.1%, limit 5%), 13499 of 13499 scan flops chained, 34 lockup latches, scan ports on the south edge
    SCAN_SHIFT PASS: 2069 bits through 16 chains of 843 to 844 flops, 21074 cells simulated
    TREE_REPORT PASS: worst insertion 316.4 ps (limit 350), worst skew 59.9 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 5655 hold-repair cells, 569.4 um2, 4.04% of 14111.4 um2 of standard cells (limit 10%)

The tree report first read 355.6 ps and 140.2 ps here and failed. It took OpenSTA's clock
latency report, which counts the clock gates' own clock pins as sinks and spreads the early and
late arrivals by the 5% derate. It now takes the late arrival at every register and macro clock
pin. A register planted on the clk_core port in a scratch copy of the database fails it
(371.9 ps of skew).

.. list-table:: Clock trees (tree_report.tcl, final database, extracted)
   :header-rows: 1

   * - Mode and corner
     - Clock
     - Earliest (ps)
     - Insertion (ps)
     - Skew (ps)
   * - func SS
     - clk_core
     - 254.0
     - 309.8
     - 55.8
   * - func SS
     - clk_cfg
     - 306.6
     - 316.4
     - 9.8
   * - func SS
     - clk_mac
     - 286.6
     - 294.5
     - 7.9
   * - func SS
     - clk_tx
     - 279.3
     - 295.9
     - 16.5
   * - func TT
     - clk_core
     - 190.9
     - 238.4
     - 47.5
   * - func FF
     - clk_core
     - 156.0
     - 201.3
     - 45.3
   * - shift SS
     - clk_scan
     - 256.6
     - 316.4
     - 59.9
   * - shift TT
     - clk_scan
     - 196.2
     - 247.0
     - 50.8
   * - shift FF
     - clk_scan
     - 161.6
     - 210.5
     - 48.9

The hold-repair table by clock pair, mode and corner (a cell counts once for each pair whose
paths run through it; the lines with no pair are cells that no timed path of that mode
crosses)::

    mode   corner launch     capture      cells   area_um2   worst_ps
    func   FF     -          -               12       1.22          -
    func   FF     clk_cfg    clk_cfg        197      20.11       16.8
    func   FF     clk_cfg    clk_core        82       7.52       25.5
    func   FF     clk_core   clk_core      4814     485.05       11.2
    func   FF     clk_mac    clk_mac        478      48.58       14.9
    func   FF     clk_tx     clk_tx          72       6.94       15.1
    func   SS     -          -               12       1.22          -
    func   SS     clk_cfg    clk_cfg        200      20.41       50.9
    func   SS     clk_cfg    clk_core        79       7.22      103.9
    func   SS     clk_core   clk_core      4814     485.05       46.3
    func   SS     clk_mac    clk_mac        478      48.58       47.5
    func   SS     clk_tx     clk_tx          72       6.94       49.7
    func   TT     -          -               12       1.22          -
    func   TT     clk_cfg    clk_cfg        200      20.41       29.7
    func   TT     clk_cfg    clk_core        79       7.22       57.9
    func   TT     clk_core   clk_core      4814     485.05       27.2
    func   TT     clk_mac    clk_mac        478      48.58       27.3
    func   TT     clk_tx     clk_tx          72       6.94       28.8
    shift  FF     -          -             1439     145.23          -
    shift  FF     clk_scan   clk_scan      4216     424.19       13.8
    shift  SS     -          -             1439     145.23          -
    shift  SS     clk_scan   clk_scan      4216     424.19       24.3
    shift  TT     -          -             1439     145.23          -
    shift  TT     clk_scan   clk_scan      4216     424.19       16.9

``make views`` wrote the GDS, the LEF abstract, the netlist, the SPEF files and the six
Liberty models (func and shift at SS, TT and FF) of this database. None of them is committed,
and sign-off's ``rebuilt`` rule does not list them.

What went wrong or stays unchecked
----------------------------------

* The ECO's functional session found four pins of the scan_mode net over the slew limit on
  global-routing parasitics (333 ps against 320). repair_design passes over nets that the SDC
  holds constant, and the flow's port buffering skips such inputs too. Sign-off's extraction
  passed them. The ECO now lifts the case analysis on scan_mode and scan_en for its slew repair.
  That change came after run 7.
* A ``make picture`` with the ECO's inputs changed rebuilt the ECO sessions of run 7 with the new
  ``flow/eco.tcl`` while sign-off ran, and its detailed routing was stopped after 15 minutes.
  The final files of run 7 (``5_route.odb`` onwards) were not touched. The ECO logs of run 7 were
  overwritten, so the ECO figures above come from the session output read at the time. The
  rebuilt functional session showed the new slew repair inserting 3 buffers in 3 nets. The
  picture target no longer depends on the database.
* The ECO runs on global-routing parasitics before detailed routing. On the platform's small
  gcd block, a second detailed route of an unchanged routed database changed the wires of all
  494 nets, so an ECO on the routed database costs a full detailed route here.
* The flow's own drop analysis in the final report read 26.3% at its worst point (a corner of
  the north-west logic), with its own source model. Sign-off's drop analysis, fed over all M9
  pins, is the figure that counts (above).
