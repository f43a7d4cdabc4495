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
