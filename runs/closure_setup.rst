Setup at SS
===========

Run 7 missed setup at SS by 33.5 ps in the functional mode, from the IFFT's transport register
into the output rotator's first multiply stage::

    fail setup/func/SS: -0.033485 ns (at least 0), u_ifft.rd_data[18]$_DFFE_PP_/QN to u_output.u_rotator.cos_i_low[21]$_DFF_P_/D; 27 of 27719 endpoints miss, by 0.3864 ns in all

Cause and fix
-------------

About 30 gate levels and the wire across the die in one cycle. The frozen RTL registers the
sample ahead of the rotator's products (review row P-2), and the readout then takes 7 of its 7
cycles. On the frozen RTL the butterfly's partial products (``u_ifft.u_engine.u_butterfly.rr_q``,
``ri_q``, ``ir_q``, 17 by up to 7 bits from the twiddle register) became the worst paths at global
routing, so the repair there and the ECO aim 10 ps above zero (``flow/grt_layers.tcl``,
``flow/cts.mk``) to leave room for detailed routing and extraction.

.. list-table:: Worst functional setup at SS
   :header-rows: 1

   * - Stage
     - Run 7
     - Run 8
     - Run 9
   * - global routing, before repair
     - -88.6 ps
     - -39.8 ps
     - -48.8 ps
   * - global routing, after repair
     - -75.4 ps
     - -0.44 ps
     - -18.6 ps
   * - after the ECO (sign-off SDC, global-routing parasitics)
     - -68.6 ps
     - not run
     - -10.8 ps
   * - final report (flow SDC, extracted)
     - -33.5 ps
     - not run
     - +11.86 ps
   * - sign-off
     - -33.5 ps (rotator)
     - not run
     - +11.9 ps (LDPC parity store)

Run 9 met setup at every corner in both modes. Its worst path at sign-off is in the LDPC
encoder (``u_ldpc.gather_offset[1]`` to ``u_ldpc.store[1][61]``), not in the rotator or the
butterfly. The repair at global routing left run 9 18 ps short where run 8 had been within
0.5 ps; the two runs differ in the outline (52% against 50%), which was not separated from the
rest. Detailed routing and extraction gave 22 ps back in run 9 and 35 ps in run 7.

Runs 10 to 12
-------------

Run 10, with every register kept in synthesis, lost setup on the butterfly's 17 x 7 products
(-53.7 ps after repair at global routing, -54.5 ps after the ECO), and its closing run stopped
there (``runs/flow_10_closing.rst``). The products had 22 to 49 ps at synthesis without wires,
and the derate on clock branches that part near the root took 43 ps of that on the worst path.
Run 11 ended its first round at -4.6 ps at sign-off (one rotator product endpoint). Booth
encoding of every multiplier (run 12) gave the products 4 to 55 ps at synthesis, and run 12
reached +1.4 ps after repair at global routing and +10.0 ps after its first ECO round, where
runs 9 to 11 had stood at -10.8 to -54.5 ps (``runs/flow_12_booth.rst``). Routed, its first
round read +6.0 ps at SS in sign-off's slack check (``u_sequencer.release_sum[31]``), with
the products off the worst list.
