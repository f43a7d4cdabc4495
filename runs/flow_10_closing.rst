Flow run 10: closing run stopped at the ECO
===========================================

Run 10 was meant as the closing run: ``make final views`` in a clean clone of commit b0c4df3
with an empty build folder, on 10 threads, followed by ``make signoff``. It carries run 9's
flow with the two settings that came out of run 9 (every register kept in synthesis, and the
small trees' root chains chosen for clk_scan's spread). It stopped in the first ECO round after
1 hour 34 minutes, so nothing after global routing was built, and sign-off, the views and the
own checks were not run on it.

.. list-table:: Stages of run 10
   :header-rows: 1

   * - Stage
     - Time (min)
     - Result
   * - Synthesis
     - 5.1
     - 97,710 cells, 13,850 flops, 17,157 um2
   * - Floorplan and placement
     - 18.5
     - worst setup after detailed placement -43.6 ps (run 9: -75.2)
   * - Clock tree
     - 18.7
     - root chains of 7 buffers on clk_cfg, clk_mac and clk_tx; setup -115.7 ps after the tree's repair (run 9: -94.7)
   * - Global routing with repair
     - 22.8
     - no overflow; setup -65.3 ps before repair and -53.7 ps after (run 9: -48.8 and -18.6), 14 endpoints
   * - ECO, functional session
     - 26
     - setup -56.0 ps before and -54.5 ps after repair; the incremental global route then stopped

The ECO stopped with::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: eco.tcl, 162 GRT-0116

Cause
-----

Every failing endpoint was a product register of the butterfly (``ir_q[1][19..22]``,
``rr_q[1][21..22]``). The worst path, timed on run 10's global-routed database with the flow's
wire RC and placement estimates::

    Startpoint: u_ifft.u_twiddle_table.w_re[7]$_DFF_P_
    Endpoint: u_ifft.u_engine.u_butterfly.ir_q[1][21]$_DFF_P_
                          292.3  292.3   clock network delay (propagated)
                         1223.2   data arrival time
                          243.7 1243.7   clock network delay (propagated)
                            5.5 1219.2   clock reconvergence pessimism
                          -32.8 1186.4   library setup time
                          -36.8   slack (VIOLATED)

The path is 31 cells of a 17 x 7 product (868 ps from clock to data). The twiddle registers are
placed inside the box of the product registers, but on branches of clk_core's tree that part near
the root, so the 5% derate on both clock paths costs 43 ps after the reconvergence credit. In run
9 the worst clk_core path stayed inside the butterfly, whose branches part later (21.4 ps of
credit). The same products leave little at synthesis: on run 11's netlist, timed without wires
and with ideal clocks, the butterfly products had 28.5 to 48.6 ps, the rotator's 35.2 and the
mapper's 22.5. Which registers share a branch is left to the tree builder, so the margin that a
run keeps on these paths varies from run to run.

The product registers had 44 to 65 ps of setup slack on their outputs, so useful skew (a later
clock on them) could move some of the loss. It was not tried, because it widens the spread of
clk_core's arrivals against the 80 ps skew target.

Fix
---

Synthesis now builds every multiplier Booth-encoded (``-booth``, flow run 12). On the netlist
without wires the products gain 4 to 55 ps (``ii_q`` 28.5 to 83.6, ``ir_q`` 42.0 to 67.1), the
rotator's 28 to 34 ps and the mapper's 27 ps, and the worst path of the block becomes the
parser's CRC (+39.6 ps). The cost is 2,209 cells and 171 um2 (1%). Run 12 is judged at global
routing (see below).

Clock trees
-----------

The tree report on run 10's tree database (placement estimates with the platform's wire RC,
no SPEF) read 134.7 ps of clk_scan skew at SS, against 109.9 ps for run 9's tree database read
the same way (run 9's final layout read 87.5 ps with its extraction). The new root chains put
clk_cfg's registers 26 ps before clk_core's earliest, where run 9 had them after clk_core's
latest. The chain choice predicted 41.4 ps of spread with the flow's wire RC, so the prediction
and the report disagree by far more than run 9's final showed. Without a routed layout the tree
class stays open.

Not run
-------

Detailed routing, the final report, the views, sign-off and the own checks were not run on run
10. The congestion behind GRT-0116 was not read, since the run was not carried on.
