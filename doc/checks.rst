Project checks
==============

The sign-off command covers function, timing, layout and power, but a few of the specification's
targets are outside it. We check those with short scripts of our own. Each script prints one line
that starts with its name and PASS or FAIL, followed by the figure it measured, and exits with a
non-zero status on FAIL. A missing tool, input file or report section, a line that cannot be
parsed, a crash or a time-out is a FAIL, never a pass. Outputs go to ``build/checks/``.

The scripts run from the repository root. The two Tcl scripts need ``FLOW_HOME`` (the ORFS flow
folder) for the kit's Liberty files and take the database from ``ULS_CHECK_ODB`` when it is set.
The floorplan check of the flow (``scripts/check_floorplan.tcl``) also runs on the final
database, where it holds utilization to 52% within one point.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 30

   * - Check
     - Target
     - How it runs
     - Bad input it was seen to fail on
   * - ``fourstate.py``
     - no control output unknown after reset
     - Icarus on the RTL with the SRAM and clock-gate models, every input known, state unknown at start, each reset held for three cycles of its clock, then 2,000 core cycles sampled every 250 ps
     - an RTL copy whose ``irq_q`` keeps its value in reset (``cfg_irq`` unknown for 8 samples); an earlier RTL that Icarus could not compile (assignments of a conditional to an enumerated state)
   * - ``readout_latency.py``
     - symbol-bank read to output FIFO write at most 7 core cycles
     - Verilator on the RTL under the top-level testbench, with probes bound into every symbol bank and into the sample FIFO, over every bench run without a reset
     - an RTL copy with two more readout transport stages (8 cycles, and the bench fails)
   * - ``transform_slack.py``
     - least transform slack of ``eight_ltfs`` no less than the set hand-off model gives for its field sequence (2,102 core cycles), and a slack measured in every run that transforms a set
     - Verilator on the RTL under the top-level testbench, with probes bound into the IFFT unit and the output unit, over all twelve bench runs
     - a floor of 2,117 cycles given with ``--floor`` (2,116 measured), and a scratch copy of the bind file whose set probe never sees a set done (every set read is counted as unseen and no slack is measured)
   * - ``slvt_share.py``
     - SLVT at most 25% of standard cells
     - counts the masters of a netlist, DEF or database given on the command line
     - the synthesized netlist with every RVT cell renamed to SLVT (85.3%), a truncated netlist, a missing file
   * - ``hold_table.tcl``
     - hold-repair cells at most 10% of standard-cell area
     - one openroad session per mode and corner (SS, TT, FF) on a post-CTS database, timing the worst hold path through every ``hold*`` cell for its clock pair
     - a placed database without a clock tree, a pattern that takes every cell as a repair cell (103%), and a budget of 0.1%
   * - ``tree_report.tcl``
     - insertion at most 350 ps and skew at most 80 ps for every clock
     - one openroad session per mode and corner, reading the latency of every register and macro clock pin for every clock of the mode, so clk_scan spans all four trees in shift mode
     - a placed database without a clock tree, and an SDC with 400 ps of source latency
   * - ``scan_chains.py``
     - 16 chains, lengths within 5% of the shortest, scan ports on the south edge, no synchronizer first stage in a chain
     - traces each chain from ``scan_in[i]`` through buffers, inverters and lockup latches to a scan output, in a DEF or database
     - a database with unplaced pins, a DEF with one scan input link removed, and a DEF whose last flop of chain 0 carries a synchronizer stage name
   * - ``check_floorplan.tcl`` (``ULS_CHECK_STAGE=final``)
     - utilization 52% within one point on the final database, filler cells left out, with the outline, macro, row, pin, layer, supply and scan items of the placed-design check
     - openroad on the final database with the flow's SDC
     - flow run 7's final database on the first outline (50.22%)
   * - ``check_views.py``
     - the delivered SDCs stand alone and give the project SDCs' constraints; the shift models have clk_scan on all four clock pins; the functional models' insertion and port timing agree with a session on the final database; each early model has its model's pins and arcs, no delay above the model's, and the session's earliest arrival at the outputs within 0.5 ps
     - OpenSTA sessions per mode and corner on the final netlist and the views of ``make views``
     - an SDC with one reference register moved and one with its ``source`` line back, a functional model written with the port drivers, a shift model with clk_scan on clk_core only, an earlier abstract with supply shapes outside its pins, and early models that were missing, cut short, raised above the model at one value, the late model renamed, or short of a reset arc (the views page lists them)
   * - ``output_load_summary.py`` (``make check-output-loads``)
     - away from each port's own load, every output of the six models and early models lies within 0.5 ps of the block's timed arrival: no latest arrival more than 0.5 ps above the model and no earliest more than 0.5 ps below the early model, with 0, 10 and 40 fF added on every output
     - ``scripts/output_load_sweep.tcl``, one OpenROAD session per mode and corner, all six side by side, on the final database with the views' SPEF read again after each load is set (``dmp_ceff_elmore``); the summary fails on a load or an output that a log did not time
     - the models of release 1.1, whose output tables follow the driving buffer's lumped load (func at FF: 115 of 117 outputs more than 0.5 ps above the model with 10 fF added, 117 of 117 with 40 fF)
   * - ``scan_shift.py``
     - every chain shifts without losing or corrupting a bit
     - Icarus on the scan paths of the stitched layout, cut out with their clock trees, clock gates and scan-enable buffers, shifting a random pattern for the longest chain plus 128 cycles
     - a DEF in which one flop gets its scan enable through an inverter (chain 11, 130 of 130 bits wrong), which ``scan_chains.py`` passes
   * - ``prove_products.py``
     - every register loaded from a product has the RTL's next state on the synthesized netlist
     - Yosys cuts each such register's next-state cone out of the RTL and out of the netlist (cell functions from the Liberty) at the surrounding registers, the registers are paired by name, and the cones are proved equal, by exhaustive simulation up to 26 inputs and by ABC's ``&cec`` above
     - netlist copies (``make prove-products-mutant``) with the gate in front of ``rr_q[2][10]`` swapped from XNOR2 to AND2, and with the gate in front of ``least_slack[3]`` swapped from AO221 to AOI221; a netlist copy with the flop of ``rr_q[2][10]`` renamed; yosys missing from ``PATH``
   * - ``prove_products.py`` on the layout (``make prove-products-layout``)
     - the same on the final layout's netlist, in the functional mode
     - as above, with each scan flop's next state evaluated at SE = 0 and accepted only when it reduces to one data pin; product register bits with no flop in the layout are listed as absent
     - a copy of the release 1.0 layout's netlist with the gate in front of ``rr_q[2][10]`` swapped from XNOR2 to AND2 (``make prove-products-layout-mutant``); SI given as the pin held at 0; the scan modelling left off
   * - ``prove_products.py --points`` (``make prove-undecided``)
     - every register bit that sign-off's RTL comparison leaves on random cycles has the RTL's next state on the final layout's netlist, in the functional mode
     - as on the layout, with the register bits read from the ``undecided registers`` lines of sign-off's ``points.txt``; the ``only in the final netlist: scan_lockup_N`` lines are accepted when the netlist has a latch of that name, and counted
     - a copy of flow run 17's netlist with the gate in front of ``u_parser.crc[18]`` swapped from AND3 to MAJ (``make prove-undecided-mutant``); points files with an unknown line, with no lines, cut off in a name, with a bit that the RTL does not have, with a lockup latch that the netlist does not have, and with a bit that the layout removed; no points file; no netlist
   * - ``tests/unit/eco/run.py``
     - the ECO's net split gives at most 40 loads to each buffer and leaves no pin over the slew limit, as the record of flow run 13 claims (section First round), with trunk buffers only where the first level leaves a group buffer's input over the limit
     - one openroad session per synthetic placed net (144, 41, 40 and 300 loads, and an uneven net of 108), running the procs of ``flow/eco.tcl`` on placement estimates
     - the checker set to accept groups of at most 20, and scratch copies of ``flow/eco.tcl`` that leave the first load of each group on the old driver, skip the trunk step, or place the trunk buffers at their group buffers

Commands
--------

``make checks`` runs them all on the final database of the ECO variant and fails at the end if
any failed. One at a time:

.. code-block:: sh

   python3 scripts/fourstate.py
   python3 scripts/readout_latency.py
   python3 scripts/transform_slack.py
   python3 scripts/slvt_share.py build/flow/results/asap7/nukus_uls/run9_eco/6_final.odb
   python3 scripts/scan_chains.py build/flow/results/asap7/nukus_uls/run9_eco/6_final.odb
   python3 scripts/scan_shift.py build/flow/results/asap7/nukus_uls/run9_eco/6_final.odb
   ULS_CHECK_ODB=build/flow/results/asap7/nukus_uls/run9_eco/6_final.odb \
   ULS_CHECK_SPEF=build/flow/results/asap7/nukus_uls/run9_eco/6_final.spef \
   FLOW_HOME=/opt/orfs/flow openroad -no_init -no_splash -exit scripts/tree_report.tcl

``make prove-products`` runs ``prove_products.py`` on the synthesized netlist, after synthesis
if that is not built yet, and is not part of ``make checks``. ``make prove-products-layout``
runs it on the final layout's netlist, with scan flops modelled at SE = 0 and product register
bits that have no flop listed as absent; it is part of ``make checks`` and fails when the
netlist is missing.

``make prove-undecided`` runs ``prove_products.py --points`` on the points file of the last
sign-off run of the build (``build/signoff/nukus_uls/rtl/points.txt``) and the final layout's
netlist. ``UNDECIDED_POINTS`` and ``UNDECIDED_NETLIST`` point it at another run. It is not part
of ``make checks``, because it needs sign-off's file, and ``make signoff`` runs it after sign-off
has ended. A listed bit without a flop in the netlist fails unless ``UNDECIDED_ABSENT`` names
it. The check fails on any line of the points file that it does not understand, on a missing
file and on every register bit that is not proved, so a time-out or an undecided answer fails
too.

``make check-output-loads`` runs ``scripts/output_load_sweep.tcl`` for each mode and corner,
six OpenROAD sessions with one thread each side by side, on ``VIEW_SOURCE`` and the views of
``make views``, with their logs in ``build/output_loads/``, and then
``scripts/output_load_summary.py`` on the six logs with ``--loads 0 10 40``. It fails when a
session fails, when a log lacks a load or an output, and on the limits above. It is part of
``make checks``.

``make test-eco-split`` runs the ECO split test, with its sessions' logs in
``build/eco_split/``. It needs no built layout, so it is part of ``make test`` and through it of
``make ci``, and not of ``make checks``. ``--eco FILE`` tests the procs of another copy of the
ECO script, and ``--group-size`` sets the largest group the checker accepts.

``hold_table.tcl`` takes the same variables. Without ``ULS_CHECK_SPEF`` both estimate the wires
from placement.

``fourstate.py``, ``readout_latency.py`` and ``transform_slack.py`` take ``--rtl DIR`` to run on a
copy of the RTL, which is how the RTL bad inputs above were made. ``transform_slack.py`` also
takes ``--floor CYCLES`` in place of the model's figure. ``hold_table.tcl`` and
``tree_report.tcl`` take the modes from ``ULS_CHECK_MODES`` (pairs of mode name and SDC) when it
is set.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Check
     - Input
     - Result
   * - ``fourstate.py``
     - RTL
     - PASS, no unknown control output in 8,134 samples
   * - ``readout_latency.py``
     - RTL
     - PASS, 7 core cycles for every sample (127,552 in 8 runs; 127,554 with the bench cases of commit bef3fc8)
   * - ``transform_slack.py``
     - RTL
     - PASS, 2,116 core cycles in ``eight_ltfs`` against a floor of 2,102, and 2,586 in each of the other eleven runs (234 sets in 12 runs, about 50 s with the build). With the bench cases of commit bef3fc8 the least slack of ``wrap_and_late`` is -1,039 cycles. That run now sends a response whose second set is read before its transform has ended, and the sequencer drops it as late (status 0x01) before any of its samples is released, which the bench checks. The floor applies to ``eight_ltfs`` only, so the check passes
   * - ``slvt_share.py``
     - final database, flow run 28
     - PASS, 17,171 SLVT of 259,966 standard cells (6.6%), 15.9% without the 152,091 tap, fill and decap cells
   * - ``scan_chains.py``
     - final database, flow run 28
     - PASS, 16 chains of 868 to 869 flops, 13,901 scan flops, 34 lockup latches
   * - ``scan_shift.py``
     - final database, flow run 28
     - PASS, 2,067 bits through 16 chains, 21,639 cells simulated
   * - ``tree_report.tcl``
     - final database and its extraction, flow run 28
     - PASS, 320.7 ps insertion and 56.7 ps skew at worst (clk_scan, shift mode at SS and FF), 15 clock reports; on flow run 25 it failed with 88.7 ps (clk_scan) and 84.7 ps (clk_core at SS)
   * - ``hold_table.tcl``
     - final database and its extraction, flow run 28
     - PASS, 5,827 hold-repair cells, 586.7 um2, 4.10% of 14,322.3 um2 of standard cells
   * - ``check_floorplan.tcl``
     - final database, flow run 28
     - PASS, 52.38% utilization against 52% within one point (cells 14,474 um2 and macros 4,926 um2 in a core of 37,036 um2, 15,991 um2 of fill left out) and the other 12 items; on flow run 13 it failed on utilization (53.16%)
   * - ``check_views.py``
     - views of flow run 28 and its final database
     - PASS, LEF, SDC and Liberty views, the early models among them, agree with the database
   * - ``output_load_summary.py`` (``make check-output-loads``)
     - views of flow run 28 and its final database
     - PASS: all 117 outputs of the six models within 0.2 ps of the block's timing with 0, 10 and 40 fF added at SS, TT and FF in both modes; those loads lie on the output stage session's grid (``runs/views_output_stages.rst``)
   * - ``prove_products.py``
     - synthesized netlist of the closing settings (flow run 12's synthesis, MD5 366de7ad)
     - PASS, 39 registers and 771 bits proved, 632 cut points, 86 s with four jobs
   * - ``prove_products.py`` (``make prove-products-layout``)
     - final netlist of the release 1.0 layout (flow run 14)
     - PASS, 39 registers and 755 bits proved, 16 bits absent (removed as unused at floorplan) listed and not proved, 80 s with four jobs
   * - ``prove_products.py --points`` (``make prove-undecided``)
     - points file and final netlist of flow run 28
     - PASS, all 383 undecided bits proved (28 registers), 407 cut points, 34 lockup latches accepted, 128 s
   * - ``prove_products.py --points`` (``make prove-undecided``)
     - points file and final netlist of flow run 17
     - PASS, all 390 undecided bits proved (30 registers, the products and ``u_parser.crc``), 34 lockup latches accepted, 95 s with three jobs
   * - ``prove_products.py --points`` (``make prove-undecided``)
     - points file and final netlist of release 1.0 (flow run 14)
     - PASS, all 575 undecided bits proved (37 registers, the products, ``u_parser.crc`` and 9 other bits), 34 lockup latches accepted, 104 s with three jobs
   * - ``tests/unit/eco/run.py``
     - five synthetic nets, commit debe768
     - PASS, 5 of 5: groups at most 40 in every case, seven trunk buffers on the scattered 300 loads (worst buffer input 229.5 ps, before them 648.3 ps) and none elsewhere, no pin over the limit after a split, in 11 to 12 s

Rows that name flow run 28 come from ``make checks`` and ``make prove-undecided`` in its
``make signoff`` with the release bars at commit 29c4619, on the threshold-swap variant
``run12_vt``. Flow run 13 is the closing run, on its
second ECO round (``run12_eco2``, ``make checks`` at commit b55c13b). The RTL checks ran on the frozen RTL (readout latency 7). On flow run 17, the
release candidate with area recovery, every own check passed, the floorplan check's utilization
at 52.14% and the product proof on the layout's netlist among them
(``runs/flow_17_area_drivers.rst``).

Run 9's tree report missed. On run 9 the tree report misses only in the shift mode at SS,
where clk_scan reaches its registers from 244.5 to 332.5 ps. Those two figures are, within 0.1 ps,
clk_core's earliest and clk_cfg's latest arrival in the functional mode. Each tree meets the
target alone (69.2 ps of skew on clk_core at SS at worst), but the latest clk_cfg register is
clocked 18.9 ps after the latest clk_core register, and in the shift mode, where one clock drives
both trees, that offset adds to clk_core's own spread.

The tree report reads the late arrival of the clock's rising edge at every register and macro
clock pin. Its first form took OpenSTA's clock latency report, which also counts the clock gates'
own clock pins and spreads the early and late arrivals by the 5% derate, and read 140.2 ps of skew
on run 7. A register planted on the clk_core port in a scratch copy of run 7's database fails the
present form with 371.9 ps.

The slack of a set is counted in core cycles from the edge on which it turns done to the first
cycle in which the readout, back from the guard cycles after the previous set, waits for it.
The first set of each response is left out. This is how the set hand-off model counts it (IFFT
unit specification, section Set hand-off schedule), so the floor for ``eight_ltfs`` is the
model's own least slack for an EHT TB PPDU with eight 1x LTFs and 1.6 us GI, computed when the
check runs and with no margin. The RTL is 14 cycles ahead of the model there, at the first data
symbol. The readout asks for each set about 210 cycles before it is due on air, but a fill
waits for the readout to free an older set, so the transforms move by the same lead and it
cancels. From the third LTF on the transforms run back to back, and the RTL ends one every
5,145 cycles where the model counts 5,148 (a 5,146-cycle transform and its two-cycle
hand-off). The other runs have their least slack at the STF after the second SIG symbol, where
the model gives 2,590 cycles.

The two bad inputs end as follows:

.. code-block:: text

   TRANSFORM_SLACK FAIL: eight_ltfs 2116 cycles under its floor 2117 (eight_ltfs 2116 cycles (floor 2117, given), other runs 2586 to 2586 cycles, 12 of 12 runs measured)
   TRANSFORM_SLACK FAIL: eight_ltfs measured no slack (workload: 11 sets read without being seen done; ...; reset_tx: 11 sets read without being seen done)

Control outputs
---------------

The four-state run treats these ports as control outputs. Each must be 0 or 1 at every sample,
and 0 while the reset of its own domain is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Domain
     - Control outputs
     - Data outputs judged while valid
   * - clk_mac
     - ``mac_tready``, ``mac_req_valid``, ``mac_status_valid``
     - ``mac_req_bytes``, ``mac_status``
   * - clk_cfg
     - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``, ``cfg_rvalid``, ``cfg_irq``
     - ``cfg_bresp``, ``cfg_rdata``, ``cfg_rresp``
   * - clk_tx
     - ``tx_valid``
     - ``tx_i``, ``tx_q``

``scan_out`` must be known at every sample. The run reads two registers (ID and STATUS) after the
last reset ends, so read data is judged at least twice.

Limits of the checks
--------------------

- The readout latency pairs reads and writes by order. A reset drops reads in flight, so the runs
  with a reset are left out. The bench compares every sample with the model in the same runs,
  which catches a tag pipeline that drifts from the data.
- The transform slack probes name the set and read states of the IFFT and output units
  (``SET_DONE``, ``READ_WAIT_SET``, ``READ_SET``, ``READ_GUARD``) and the IFFT's
  ``readout_pointer_q``. The names resolve in the bound modules, so a new encoding is followed
  and a rename stops the build. A change in what the states mean, such as a readout without
  guard cycles, would change the figure without a failure. Only ``eight_ltfs`` has a floor. The
  other runs must only measure a slack.
- The hold table and the tree report read the extraction of the final database when
  ``ULS_CHECK_SPEF`` is given, and estimate parasitics from placement otherwise; on a tree-stage
  database the estimate reads every arrival higher than the routed block does (clk_core's skew
  104.4 ps at SS on run 9's tree database against 69.2 ps routed). In shift mode the SDC holds
  scan_en at 1, and OpenSTA passes no rising edge through a clock gate whose test enable is
  held, so the hold table counts the repair cells behind the five clock gates as timed only in
  the functional mode.
- Hold-repair cells are found by instance name (``hold*``, ORFS's repair_timing). Cells added by
  another command under another name are missed. A database without any is a FAIL.
- Synchronizer first stages are found by name (``stage1`` under a ``*_sync*`` or ``u_reset_*``
  instance). A synchronizer built outside the two wrappers would not be seen.
- The scan shift models the scan flops, lockup latches, buffers, inverters and clock gates by
  behaviour, with no delays. The functional input of each flop is driven unknown and every clock
  gate enable low, so a flop or gate that does not follow scan_en corrupts the pattern. Hold on
  the shift paths is judged by sign-off timing in shift mode, not here.
- Scan ports count as south when they lie within 1 um of the lower die edge.
