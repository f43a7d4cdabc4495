Project checks
==============

The sign-off command covers function, timing, layout and power, but a few of the specification's
targets are outside it. We check those with short scripts of our own. Each script prints one line
that starts with its name and PASS or FAIL, followed by the figure it measured, and exits with a
non-zero status on FAIL. A missing tool, input file or report section, a line that cannot be
parsed, a crash or a time-out is a FAIL, never a pass. Outputs go to ``build/checks/``.

The scripts run from the repository root. The two Tcl scripts need ``FLOW_HOME`` (the ORFS flow
folder) for the kit's Liberty files and take the database from ``ULS_CHECK_ODB`` when it is set.
Utilization is left to the placed-design check of the flow (``scripts/check_floorplan.tcl``),
which already reports it.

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
   * - ``slvt_share.py``
     - SLVT at most 25% of standard cells
     - counts the masters of a netlist, DEF or database given on the command line
     - the synthesized netlist with every RVT cell renamed to SLVT (85.3%), a truncated netlist, a missing file
   * - ``hold_table.tcl``
     - hold-repair cells at most 10% of standard-cell area
     - one openroad session per mode and corner (SS, TT, FF) on a post-CTS database, timing the worst hold path through every ``hold*`` cell for its clock pair
     - a placed database without a clock tree, and a pattern that takes every cell as a repair cell (103%)
   * - ``tree_report.tcl``
     - insertion at most 350 ps and skew at most 80 ps for every clock
     - one openroad session per mode and corner, reading the latency of every register and macro clock pin for every clock of the mode, so clk_scan spans all four trees in shift mode
     - a placed database without a clock tree, and an SDC with 400 ps of source latency
   * - ``scan_chains.py``
     - 16 chains, lengths within 5% of the shortest, scan ports on the south edge, no synchronizer first stage in a chain
     - traces each chain from ``scan_in[i]`` through buffers, inverters and lockup latches to a scan output, in a DEF or database
     - a database with unplaced pins, a DEF with one scan input link removed, and a DEF whose last flop of chain 0 carries a synchronizer stage name
   * - ``scan_shift.py``
     - every chain shifts without losing or corrupting a bit
     - Icarus on the scan paths of the stitched layout, cut out with their clock trees, clock gates and scan-enable buffers, shifting a random pattern for the longest chain plus 128 cycles
     - a DEF in which one flop gets its scan enable through an inverter (chain 11, 130 of 130 bits wrong), which ``scan_chains.py`` passes

Commands
--------

.. code-block:: sh

   python3 scripts/fourstate.py
   python3 scripts/readout_latency.py
   python3 scripts/slvt_share.py build/flow/results/asap7/nukus_uls/base/1_2_yosys.v
   FLOW_HOME=/opt/orfs/flow openroad -no_init -no_splash -exit scripts/hold_table.tcl
   FLOW_HOME=/opt/orfs/flow openroad -no_init -no_splash -exit scripts/tree_report.tcl
   python3 scripts/scan_chains.py build/flow/results/asap7/nukus_uls/base/3_place.odb
   python3 scripts/scan_shift.py build/flow/results/asap7/nukus_uls/base/3_place.odb

``fourstate.py`` and ``readout_latency.py`` take ``--rtl DIR`` to run on a copy of the RTL, which
is how the bad inputs above were made. ``hold_table.tcl`` and ``tree_report.tcl`` take the modes
from ``ULS_CHECK_MODES`` (pairs of mode name and SDC) when it is set.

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
     - PASS, 7 core cycles for every sample (127,552 in 8 runs)
   * - ``slvt_share.py``
     - synthesized netlist
     - PASS, 10,945 of 95,468 cells (11.5%)
   * - ``scan_chains.py``
     - placed, resized
     - PASS, 16 chains of 791 to 792 flops, 12,659 scan flops, 34 lockup latches
   * - ``scan_shift.py``
     - placed, resized
     - PASS, 2,077 bits compared, 14,679 cells simulated
   * - ``hold_table.tcl``, ``tree_report.tcl``
     - none yet
     - not run on the design, which has no clock tree yet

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
- The hold table and the tree report estimate parasitics from placement with the platform's
  wire values. They have only been run on a scratch build of a small single-clock design, so
  their grouping by several clock pairs is untested until the block has a clock tree.
  OpenSTA's latency report counts a set_clock_latency -source value twice, which does not matter
  while our SDCs set none.
- Hold-repair cells are found by instance name (``hold*``, ORFS's repair_timing). Cells added by
  another command under another name are missed. A database without any is a FAIL.
- Synchronizer first stages are found by name (``stage1`` under a ``*_sync*`` or ``u_reset_*``
  instance). A synchronizer built outside the two wrappers would not be seen.
- The scan shift models the scan flops, lockup latches, buffers, inverters and clock gates by
  behaviour, with no delays. The functional input of each flop is driven unknown and every clock
  gate enable low, so a flop or gate that does not follow scan_en corrupts the pattern. Hold on
  the shift paths is judged by sign-off timing in shift mode, not here.
- Scan ports count as south when they lie within 1 um of the lower die edge.
