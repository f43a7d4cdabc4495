Flow runs 11 and 12: registers kept through synthesis, and Booth multipliers
===========================================================================

Run 11 is run 10's flow with synthesis that keeps undefined start values (``-keepdc``,
``runs/closure_rtl.rst``). Run 12 adds Booth-encoded multipliers (``-booth``) for the setup
loss that stopped run 10 (``runs/flow_10_closing.rst``). Both were built on 10 threads in work
folders of their own, not from a clean clone, and run 12 was taken only as far as the first ECO
round, where the flow's settings are judged.

.. list-table:: Setup at SS in the flow's own timing (ps)
   :header-rows: 1

   * - Stage
     - Run 9
     - Run 10
     - Run 11
     - Run 12
   * - Synthesis, cells
     - 96,013
     - 97,710
     - 99,156
     - 101,365
   * - After detailed placement (ideal clocks)
     - -75.2
     - -43.6
     - -70.5
     - -41.3
   * - Global routing, before repair
     - -48.8
     - -65.3
     - -45.1
     - -52.5
   * - Global routing, after repair (10 ps margin)
     - -18.6
     - -53.7
     - -28.4
     - +1.4
   * - ECO, functional SDC, before and after repair
     - -20.9 / -10.8
     - -56.0 / -54.5 (stopped)
     - -30.3 / -28.6
     - -15.9 / +10.0
   * - Final report, first round
     - +11.9
     - not built
     - -4.56
     - not built

Run 12's repair at global routing ended on ``u_sequencer.release_sum[31]`` (+1.4 ps against
its 10 ps margin), and the butterfly's and the rotator's products were no longer among the worst
endpoints. The ECO read -15.9 ps after routing the block again in its own session with the
functional SDC and closed it to +10.0 ps, with hold at +13.9 ps (functional) and +9.7 ps before
and +13.9 ps after its shift session. Global routing had no overflow (25 minutes), and the tree
step took 23 minutes. The tree step's own report read -146.7 ps after its repair (run 11:
-79.8), on placement estimates before global routing's repair, so that figure is not the one to
judge by.

Run 11 went through detailed routing (72 minutes, 36 GB) and the first round's final report
(-4.56 ps on ``u_output.u_rotator.cos_q_low[22]``, launched by ``u_output.u_nco.phasor_cos[4]``,
a product that Booth encoding makes 28 to 34 ps faster at synthesis). Its sign-off is in its
own section below. Its second ECO round stopped (next section).

Second ECO round
----------------

On run 11's routed layout the second round's functional session stopped in setup repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_output.u_nco.phasor_cos\[4\]$_DFF_P_/QN' and net '_013966_' at grid (233985, 36195): found route to 1 pins, expected 2

On a routed start the session read the layout's extraction and began incremental global
routing without global routes of its own, so the resizer found none for the net that it tried
to rebuffer. Two scratch attempts without incremental routing crashed in the global router
(``GlobalRouter::getPinGridPositions`` when rebuffering, ``GlobalRouter::addDirtyNet`` on a pin
swap with rebuffering off). ``flow/eco.tcl`` now routes the block globally in every ECO session
and then reads the extraction on a routed start, so that incremental routing has the router's
own routes. A first version that routed globally over the detailed wires stopped again on
RSZ-0074 on the same net, so the session now takes the detailed wires off before it routes
globally (the route step took them all off anyway, FLW-0954).

With that, the second round's sessions ran through on run 11's first-round layout::

    [INFO FLW-0950] functional mode before the ECO
    worst slack max -4.6
    worst slack min 3.0
    [INFO FLW-0950] functional mode after the ECO
    worst slack max 9.6
    worst slack min 10.1
    [INFO FLW-0950] shift mode after the ECO
    worst slack min 10.1
    [INFO FLW-0951] ECO: 44 nets changed and 9 nets added, their wires taken off.

The detailed route of that round and its final report were not run, so whether the changed
nets route clean and what sign-off reads afterwards is open.

Sign-off of run 11's first round
--------------------------------

``signoff run signoff/nukus_uls.toml -D final=run11_eco -j 8`` (not recorded, 40 minutes) on
run 11's first-round layout, at commit 2fa8ddd of the flow, gave SIGNOFF FAIL with 25 checks
passing::

    FAIL  structure    6 of 7 items passed, 66 s
            fail listed: 6 [[allow]] names that match no finding: constant_output cfg_bresp[0], constant_output cfg_rresp[0], constant_output mac_status[6], constant_output mac_status[7], constant_output mac_req_bytes[21] and 1 more
    FAIL  slack        35 of 36 items passed, 395 s
            fail setup/func/SS: -0.004565 ns (at least 0), u_output.u_nco.phasor_cos[4]$_DFF_P_/QN to u_output.u_rotator.cos_q_low[22]$_DFF_P_/D; 1 of 28345 endpoints miss, by 0.004565 ns in all
    FAIL  rtl          7 of 8 items passed, 1756 s
            fail pending/registers: nothing fails under the pending row nukus_uls:rtl:registers: remove the row
            note: not a full proof: 9 of 42444 compare points rest on 20000 random cycles (u_parser.crc[13], u_parser.crc[14], u_parser.crc[15] and 6 more)
    FAIL  record       15 of 19 items passed, 0 s
    SIGNOFF FAIL nukus_uls (not signed off): 25 passed; failed: rtl, structure, slack, rebuilt, record; not applicable: frozen, antenna, levels, faults

The RTL comparison passes on a routed layout for the first time: every register pairs, and the
check failed only on its pending row, which is now removed. The six constant outputs that the
configuration listed (response bit 0, the top status and request bits) are now driven by their
kept registers, whose start value is undefined, so they are no longer constant in the netlist;
their entries are out. ``rebuilt`` ran before the views were written and found none (the
committed views are run 9's in any case), and ``record`` compares with run 9's recorded
figures. Hold is met in both modes at every corner, at +2.96 ps at worst (the twiddle table's
write enable into its SRAM at FF, the endpoint that missed by 0.48 ps in run 9's first round).
Drop (0.85%), DRC, LVS, crossings, equivalence, gate-level simulation and the rest passed.

.. list-table:: Worst setup and hold by mode and corner (sign-off, run 11, first round)
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - functional SS
     - -4.6 (``u_output.u_nco.phasor_cos[4]`` to ``u_output.u_rotator.cos_q_low[22]``)
     - +19.2
   * - functional TT
     - +255.7
     - +16.4
   * - functional FF
     - +280.9
     - +3.0 (twiddle table ``we_q`` to its SRAM's ``we_in``)
   * - shift SS
     - +4,347
     - +13.3
   * - shift TT
     - +4,454
     - +10.1
   * - shift FF
     - +4,511
     - +3.0 (the same twiddle path)

``make checks ECO_ROUNDS=1`` on the same layout::

    TREE_REPORT PASS: worst insertion 319.5 ps (limit 350), worst skew 61.8 ps (limit 80), 15 clock reports
    HOLD_TABLE PASS: 6011 hold-repair cells, 603.6 um2, 4.14% of 14595.3 um2 of standard cells (limit 10%)
    FAIL utilization            53.12% (52% planned, within 1 points), cells 14747 um2, macros 4926 um2, core 37036 um2, fill 15718 um2 left out
    SLVT_SHARE PASS: 19134 SLVT of 250542 standard cells, 7.6% (17.9% without 143895 tap, fill and decap cells), limit 25%
    SCAN_CHAINS PASS: 16 chains of 864 to 865 flops (0.1%, limit 5%), 13832 of 13832 scan flops chained, 34 lockup latches, scan ports on the south edge

The root chains of run 10's flow bring clk_scan's skew to 61.8 ps (run 9: 87.5 ps), which closes
the tree class on this layout. The utilization check fails: keeping every register and every
undefined start value added 408 um2 of cells against run 9, and the outline is held to the
specification's die-area goal (38,818 um2 against at most 38,900), so 52% within one point
cannot be met with it. Run 12's Booth multipliers add about 170 um2 more. The miss is listed in
the README; neither the outline nor the check was changed for it.

Run 12 routed
-------------

Run 12's first round was then routed and reported in its work folder: detailed routing took 66
minutes on 10 threads (35.8 GB) and ended with 0 violations, and the final report read setup
+5.99 ps (``u_regs.cfg_sifs_samples[0]`` to ``u_sequencer.release_sum[31]``) and no negative
TNS. ``signoff run signoff/nukus_uls.toml -D final=run12_eco --only slack`` on that layout, at
commit c8d2631 of the flow (not recorded, 4 minutes)::

    PASS  slack        36 of 36 items passed, 239 s
    figures: period_ns=1 setup_slack_ns=0.00599 hold_slack_ns=0.00137

.. list-table:: Worst setup and hold by mode and corner (sign-off slack only, run 12, first round)
   :header-rows: 1

   * - Mode and corner
     - Setup (ps)
     - Hold (ps)
   * - functional SS
     - +6.0 (``u_regs.cfg_sifs_samples[0]`` to ``u_sequencer.release_sum[31]``)
     - +13.3
   * - functional TT
     - +248.6
     - +7.3
   * - functional FF
     - +281.4
     - +1.8 (``scan_in[4]`` to ``u_output.u_rotator.sin_q_high[13]`` SI)
   * - shift SS
     - +4,347
     - +10.6
   * - shift TT
     - +4,463
     - +8.3
   * - shift FF
     - +4,525
     - +1.4 (the same scan input)

Setup and hold are met at every corner in both modes on run 12's first round, and the butterfly,
rotator and mapper products are off the worst list. Hold is thin at FF on one scan input into
the rotator (+1.4 ps), which the second round's 10 ps hold margin would repair. The other
checks, the second round and the views were not run on run 12.
