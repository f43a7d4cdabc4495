Frozen RTL through global routing (run 8)
=========================================

Run 8 is the frozen RTL (commit f6eb22e, the rotator's sample register) with three changes that
run 7's sign-off asked for: synthesis keeps state machine encodings (``-nofsm``), the SRAM
grid's M4-to-M8 arrays take four via columns at most, and the ECO repairs slew on the test
inputs with their case analysis lifted. It was built from commit f5e91ae on 10 threads. This
record covers it up to global routing, where it was judged. The ECO, detailed routing and GDS
were started after this record and are not part of it.

.. list-table:: Run 8 against run 7 by stage (flow SDC, SS and FF together)
   :header-rows: 1

   * - Stage
     - Run 7
     - Run 8
   * - cells after synthesis
     - 95,802
     - 96,454
   * - setup after placement repair
     - +0.2 ps
     - -0.7 ps (-1.6 ps in all)
   * - setup after the tree and its repair
     - -61.7 ps (rotator)
     - -0.3 ps
   * - hold buffers of the tree repair, then of the shift session
     - 5,363, then 28
     - 1,269, then 34
   * - setup on global-routing parasitics, before and after repair
     - -88.6 and -75.4 ps
     - -39.8 and -0.44 ps (-1.48 ps in all)
   * - global-routing overflow
     - 0 (22.4% of tracks)
     - 0 (22.9% of tracks)
   * - cell area after global routing (SRAMs included)
     - 19,182 um2
     - 19,303 um2

The rotator no longer limits the block. Before the repair at global routing the worst paths
were the butterfly's product registers (``u_ifft.u_engine.u_butterfly.ri_q`` and ``rr_q``,
-39.8 ps), which the repair brought to -0.44 ps. The root chains again matched clk_core
(288.3 ps at SS and 182.1 ps at FF) within 17.5 ps at SS and 10.5 ps at FF::

    [INFO FLW-0944] clk_cfg mean insertion 294.1 ps at the slow corner and 171.6 ps at the fast corner after 8 root buffers.
    [INFO FLW-0944] clk_mac mean insertion 305.8 ps at the slow corner and 178.5 ps at the fast corner after 8 root buffers.
    [INFO FLW-0944] clk_tx mean insertion 299.0 ps at the slow corner and 182.7 ps at the fast corner after 6 root buffers.

The tree repair met nearly the same number of hold endpoints as in run 7 (5,799 against 5,770)
with a quarter of the buffers. In run 7 the rotator's setup miss sat on many of the same paths,
which is the likely reason, but it was not examined.

Nothing of run 8 has been through sign-off. Whether the four-column arrays clear the M7 width
markers, whether ``-nofsm`` lets the RTL comparison pair the registers, and what the drop at the
descriptor SRAM reads are open until it has.
