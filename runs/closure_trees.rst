Clock insertion and skew
========================

The specification limits every clock to 350 ps of insertion and 80 ps of skew at SS, TT and FF,
and in shift mode clk_scan runs through all four trees. ``scripts/tree_report.tcl`` reads the
late arrival of the rising edge at every register and macro clock pin of each clock in each
mode and corner. On run 9's final database with its extraction it failed on clk_scan::

    TREE_REPORT FAIL: worst insertion 332.5 ps (limit 350), worst skew 88.0 ps (limit 80), 15 clock reports; 1 misses, first clk_scan skew 87.99166900000023 ps in shift SS

.. list-table:: Arrivals at SS on run 9's final database (ps)
   :header-rows: 1

   * - Clock
     - Earliest
     - Latest
     - Skew
   * - clk_core
     - 244.4
     - 313.6
     - 69.2
   * - clk_cfg
     - 307.5
     - 332.5
     - 25.1
   * - clk_mac
     - 275.0
     - 287.0
     - 11.9
   * - clk_tx
     - 300.8
     - 308.2
     - 7.4
   * - clk_scan (shift)
     - 244.5
     - 332.5
     - 88.0

Every functional clock met both limits at every corner; run 7 had met them all too (316.4 ps
and 59.9 ps at worst).

Cause
-----

The small trees get a chain of buffers at their roots so that clk_scan's arrivals line up in
shift mode. The flow chose the chain's length for the least mismatch of the mean arrivals at
SS and FF together, and run 9 left clk_cfg's mean 13 ps after clk_core's at SS (300.0 against
287.0 ps) with 7 buffers. clk_core's own spread is 69 ps, so clk_cfg's latest registers, 19 ps
after clk_core's latest, took the union over 80 ps.

Fix
---

``flow/post_cts.tcl`` now also measures each tree's earliest and latest register arrival and
chooses the chain for the least spread of clk_core's and the tree's arrivals together, over
both corners, and only then for the least mismatch of the means. A scratch run of the tree
step on run 9's placement (variant ``run9cts``, the flow's own ``make cts``) chose 6 buffers for
clk_cfg where run 9 had 7, and kept clk_mac at 6 and clk_tx at 7::

    [INFO FLW-0944] clk_cfg mean insertion 275.8 ps at the slow corner and 164.1 ps at the fast corner after 6 root buffers, 64.6 ps of spread with clk_core predicted.

The tree report on the tree-stage databases (placement parasitics, so every figure is higher
than on the routed block) moved clk_cfg at SS from 323.0 to 357.3 ps to 297.6 to 331.8 ps,
inside clk_core's 298.3 to 402.7 ps. The routed result is for the next full run; run 9's layout
keeps its chains, so its clk_scan skew stays open. clk_cfg 11 ps ahead of clk_core at SS moves
the synchronous crossings' margins (integration notes, clk_cfg and clk_core), which the next
run's sign-off times.

Result on a routed layout
-------------------------

Flow run 11 (run 10's tree step, with synthesis that keeps undefined start values) chose 8, 8
and 7 root buffers for clk_cfg, clk_mac and clk_tx. The tree report on its first-round final
database with its extraction passed::

    shift  SS     clk_scan          257.7        319.5       61.8
    TREE_REPORT PASS: worst insertion 319.5 ps (limit 350), worst skew 61.8 ps (limit 80), 15 clock reports

clk_scan's skew went from 87.5 ps (run 9) to 61.8 ps, and the insertion from 332.5 to 319.5 ps.
Run 10's tree-stage database, read the same way as above, had put clk_cfg 26 ps ahead of
clk_core's earliest register and read 134.7 ps for clk_scan; run 10 was never routed, so that
figure was not carried to an extracted layout. Run 12's tree (8, 7 and 6 buffers) has not been
routed either.
