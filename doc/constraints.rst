Timing constraints
==================

Nukus-ULS is signed off in two modes, each with an SDC of its own. The functional SDC
(``constraints/nukus_uls_func.sdc``) declares clk_core, clk_cfg, clk_mac and clk_tx on their
ports, and the shift SDC (``constraints/nukus_uls_shift.sdc``) puts the tester's clk_scan on all
four clock ports. Place and route read a third file (``constraints/nukus_uls_flow.sdc``), which
is the functional SDC with scan_en left live. The clocks, uncertainties and port budgets are
derived in the floorplan specification (sections Clocks and Port timing), and the chip's side of
them is in the integration notes. Counts and check results on this page are those of sign-off on
the delivered block, flow run 28's layout.

Every port budget counts from the mean clock arrival at the block's registers. The SDCs take
that reference from ``at_mean_arrival``, a procedure of the sign-off tool's SDC helper, which
returns the clock together with the register clock pin nearest the mean arrival once the tree
exists, and the bare clock before. The helper sets no delay, driver or load itself. All of
those are in our SDCs.

Rules
-----

Every exception has its reason as a comment in the SDC. A false or multicycle path between
registers of one clock also needs a proof or a testbench assertion. A bound between
asynchronous clocks needs a synchronizer, or data held stable behind one, that sign-off's
crossing check finds. The SDCs contain no multicycle path, minimum delay, clock group or
disabled arc.

Sign-off's exception check counts 19 exceptions over the two modes, every one with a reason and
matching paths, and 511 excepted endpoints. It counts the excepted endpoints in all only, not
for each exception. A raw reset pin reaches only the first stages of the synchronizers, the
sampling flops in clk_mac and the output gates, so few endpoints are excepted.

Sign-off constraints
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 36 32

   * - Constraint
     - Mode
     - Reason
     - Proof or assertion
   * - ``set_case_analysis 0`` on scan_mode
     - func
     - The reset synchronizers are in use and the scan logic is off.
     - Not a path exception. The testbench holds scan_mode at 0 in every run, and the chip must hold it low.
   * - ``set_case_analysis 0`` on scan_en
     - func
     - Every scan flop takes its D input and every clock gate follows its enable.
     - Not a path exception. The testbench holds scan_en at 0, and so do sign-off's gate-level runs on both netlists.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from the four reset ports
     - func
     - Each raw reset reaches the first stage of its domain's synchronizer and the gates of the domain's ready and valid outputs, and rst_core_n also the first of two sampling flops in clk_mac that hold ``mac_tready`` low through a core reset. Every register takes its reset from the synchronizer's second stage. The pins are asynchronous, so the bound takes the place of the cycle check. The zero input delay on each reset port only gives the first stages a launch clock.
     - A bound, which needs no proof. The testbench checks each domain's ready and valid outputs 1 ps after its reset falls and at every edge while it is low (runs ``reset_core``, ``reset_cfg``, ``reset_mac`` and ``reset_tx``, each reset at a sub-cycle offset).
   * - ``set_false_path -hold`` from the four reset ports
     - func
     - The pins are asynchronous, and every flop that a raw pin reaches is the first stage of a two-stage synchronizer. The output gates are combinational and have no hold check to lose.
     - The argument in the reason column, with the reset rules of the specification (section Resets). Sign-off's crossing check lists the four resets with the same reason and does not verify it. ``tests/unit/reset`` resets the MAC interface at 40 phases against clk_mac with 0.2 and 0.6 ns of skew on the crossing bits, and the register file at 40 phases with the alive flags 0.2 ns late, and finds no action on a half-reset state.
   * - ``set_max_delay 2000 -ignore_clock_latency`` from rst_mac_n to the MAC outputs, and from rst_core_n to ``mac_tready``
     - func
     - ``mac_tready``, ``mac_req_valid`` and ``mac_status_valid`` drop through one gate when rst_mac_n asserts, and ``mac_tready`` also when rst_core_n asserts. A path-delay bound subtracts the output delay (1,000 ps), so the gate path inside the block gets 1,000 ps.
     - Testbench reset checks (outputs low 1 ps after the assertion). The four-state check finds every control output at 0 while the reset of its domain is asserted (Project checks, section Control outputs).
   * - ``set_max_delay 2100 -ignore_clock_latency`` from rst_cfg_n to the AXI outputs
     - func
     - The five AXI ready and valid outputs and ``cfg_irq`` drop with rst_cfg_n, bounded as above (1,100 ps output delay plus 1,000 ps).
     - As above.
   * - ``set_max_delay 6000 -ignore_clock_latency`` from rst_tx_n to the RF outputs
     - func
     - ``tx_valid`` drops with rst_tx_n, bounded as above (5,000 ps output delay plus 1,000 ps).
     - As above.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``, clk_mac to clk_core and clk_core to clk_mac
     - func
     - clk_mac is asynchronous to clk_core. The Gray pointers of the MAC FIFO and the request, status and flush handshakes cross through two-stage ``uls_sync`` instances, and the FIFO words and held request and status words are read only behind them. The bound keeps the skew between pointer bits under one core period.
     - Between two clocks, so no proof of a false path is due. Sign-off's crossing check finds no crossing without a listed synchronizer or held word, judging structure only. Gray coding and word stability rest on the MAC interface unit test and on the testbench, whose clk_mac runs free at an odd phase to the core.
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold``, clk_core to clk_tx and clk_tx to clk_core
     - func
     - clk_tx is asynchronous to clk_core. The sample FIFO's Gray pointers and the release-count, response-end and flush handshakes cross through two-stage ``uls_sync`` instances, bounded as above.
     - As above, with the output unit test (3 ns core resets at five offsets and two clk_tx phases) and the testbench, whose clk_tx runs free.
   * - ``set_case_analysis 1`` on scan_mode
     - shift
     - scan_mode bypasses the reset synchronizers, so the reset pins drive the register resets directly.
     - None. ``scripts/scan_shift.py`` simulates the chains without the reset logic, so no check runs the shift mode with scan_mode at 1.
   * - ``set_case_analysis 1`` on scan_en
     - shift
     - Every scan flop takes its scan input and every clock gate is open.
     - ``scripts/scan_shift.py`` shifts a pattern through all 16 chains of the routed netlist with scan_en at 1 (Project checks, section Results).
   * - ``set_case_analysis 1`` on the four reset ports
     - shift
     - The tester holds every reset inactive while it shifts.
     - None. It is a condition on the tester, stated in the integration notes (section Scan and test).

The shift SDC has no path exception. clk_scan reaches every register, so the paths between the
four trees are timed as paths of one clock, setup and hold.

Constraints added by the flow
-----------------------------

Sign-off reads only the two SDCs above. The flow adds the following, and none of them reaches
sign-off or the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 28 18 30 24

   * - Constraint
     - Where
     - Reason
     - Proof or assertion
   * - ``unset_case_analysis`` on scan_en, with 200 ps of input delay on clk_core (0 ps minimum)
     - ``constraints/nukus_uls_flow.sdc``, every stage
     - Repair then sees the shift paths from each flop to the next scan input and fixes their hold.
     - None needed. It adds paths and removes none.
   * - ``set_false_path -setup -from`` scan_en
     - ``flow/post_cts.tcl``, from the clock tree on (it is written into the tree database's SDC)
     - Both sign-off modes hold scan_en by case analysis, so these setup paths exist in neither. They took most of the repair after global routing in flow run 4.
     - None needed for sign-off, which never times these paths. Note that no mode times a change of scan_en either.
   * - ``unset_case_analysis`` on scan_mode and scan_en for ``repair_design``, then ``set_case_analysis 0`` again
     - ``flow/eco.tcl``, functional session
     - repair_design passes over nets that the SDC holds constant, which left scan_mode over the slew limit on global-routing parasitics in flow run 7. The constants are back before timing repair.
     - Slew and load repair only. Timing repair and sign-off see the case analysis.

The shift-mode hold repair after the tree (``flow/cts_shift_hold.tcl``) and the ECO's shift
session read the shift SDC as it is.

Derates
-------

Derates are not exceptions, but one of them is unusual. Cells and nets get 5% early and late.
The two SRAM masters (``fakeram7_256x32`` and ``fakeram7_128x64``) get 10%, because their
Liberty file has a typical view only, and that view is used at SS and FF as well. Every SRAM
arc at those two corners is therefore an estimate.
