Flow runs
=========

Placed timing (runs 1 to 3 and 5) is the functional SDC at the slow corner (SS) with ideal
clocks and placement parasitics, and hold is at SS only, before the tree. From the tree on (run
4), the flow times the functional flow SDC at SS and FF together with propagated clocks, and
overflow is that of global routing. Before that it is the placer's routability estimate. DRC is
not run before routing. Cell area includes the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - clk_core WNS (ps)
     - clk_core TNS (ps)
     - Hold WNS (ps)
     - Overflow (congestion)
     - DRC
     - Cell area (um2)
     - Cells
     - Record
   * - 1
     - detailed placement
     - -133.8
     - -32,843
     - 9.4
     - 72.8 (1.06)
     - not run
     - 18,378
     - not recorded
     - First placement of the full design
   * - 2
     - detailed placement with setup repair
     - -42.8
     - -252.2
     - 8.7
     - 93.9 (1.08)
     - not run
     - 18,177
     - 97,415
     - Placement with setup repair
   * - 3
     - detailed placement with setup repair, 0.55 density, newer RTL
     - 0.3
     - 0
     - 7.1
     - 104.3 (1.11)
     - not run
     - 18,235
     - 94,910
     - Spread placement on newer RTL
   * - 4
     - final database and GDS, first sign-off checks
     - -4.9 (sign-off the same)
     - -15.9
     - 4.3 (sign-off: shift mode -14.7 at FF)
     - 0 (19.2% of tracks)
     - 0 (router); sign-off drc not judged when recorded
     - 19,189
     - 108,129
     - Clock tree and routing
   * - 5
     - detailed placement with setup repair, bank registers fenced in their channels
     - -22.2
     - -58.6
     - not measured
     - (1.08)
     - not run
     - 18,626 (before repair)
     - 98,739
     - Bank registers fenced into their channels
   * - 6
     - global routing of run 4's tree with more reduction on M2 and M3, no repair
     - not run
     - not run
     - not run
     - 0 (22.5% of tracks)
     - not run
     - as run 4
     - as run 4
     - Clock tree and routing
   * - 7
     - final database and GDS after the timing ECO, full sign-off
     - -33.5 (sign-off the same)
     - -386.4
     - 3.2 (sign-off, shift mode at FF)
     - 0 (22.4% of tracks)
     - 0 (router); sign-off: 19 markers of M7.W.2 in a sample of windows
     - 19,193
     - 103,117
     - Second pass to GDS (run 7)
   * - 8
     - global routing with repair (frozen RTL, -nofsm, SRAM via-column limit)
     - -0.44
     - -1.48
     - not measured
     - 0 (22.9% of tracks)
     - not run
     - 19,303
     - not recorded
     - Frozen RTL through global routing (run 8)
   * - 9
     - final database and GDS on the 52% outline after the timing ECO, full sign-off
     - +11.9 (sign-off, functional mode at SS)
     - 0
     - -0.48 (sign-off, both modes at FF, one endpoint)
     - 0 (24.7% of tracks)
     - 0 (router); sign-off: none beyond a stock block's
     - 19,265
     - 103,777
     - Frozen RTL on the 52% outline (run 9)
   * - 9, second ECO round
     - ECO on the routed layout with its extraction, routed again, full sign-off
     - +15.4 (sign-off, functional mode at SS)
     - 0
     - +7.7 (sign-off, shift mode at FF)
     - not run (routed from the first round's guides)
     - 0 (router); sign-off: none beyond a stock block's
     - not recorded
     - 103,791
     - Frozen RTL on the 52% outline (run 9)
   * - 10
     - closing run from a clean clone (every register kept in synthesis, new root chains); stopped in the ECO on GRT-0116
     - -54.5 (ECO, functional mode, global-routing parasitics)
     - -247
     - +13.5 (ECO, functional mode, before repair)
     - 0 after global routing; the ECO's incremental route stopped with congestion
     - not run
     - 17,157 (synthesis)
     - 97,710 (synthesis)
     - Flow run 10: closing run stopped at the ECO
   * - 11
     - final database after the first ECO round (undefined start values kept in synthesis), sign-off; the second round's sessions after the fix, not routed
     - -4.6 (sign-off, functional mode at SS, one endpoint)
     - -4.6
     - +3.0 (sign-off, both modes at FF)
     - 0 (global routing)
     - 0 (router); sign-off: none beyond a stock block's
     - 19,521 (cells 14,595 and SRAMs 4,926, sign-off)
     - 106,647
     - Flow runs 11 and 12
   * - 12
     - final database after the first ECO round (Booth multipliers), sign-off of slack only
     - +6.0 (sign-off, functional mode at SS)
     - 0
     - +1.4 (sign-off, shift mode at FF)
     - 0 (global routing)
     - 0 (router); sign-off DRC not run
     - 17,545 (synthesis)
     - 101,365 (synthesis)
     - Flow runs 11 and 12
   * - 13
     - closing run: first round from a clean clone of 03f658a, second round (slow nets split) at 9db7948, full sign-off of both
     - +3.5 (sign-off, functional mode at SS; first round +6.0)
     - 0
     - +8.6 (sign-off, FF; first round +1.4)
     - 0 (global routing)
     - 0 (router, 66 minutes); sign-off: none beyond a stock block's
     - 19,536 (cells 14,610 and SRAMs 4,926, sign-off)
     - 107,095
     - Flow run 13: the closing run
   * - 14
     - release run: both rounds and the views from a clean clone of 30fc7b9 in one build, full sign-off with the release bars
     - +3.5 (sign-off, functional mode at SS; first round +6.0)
     - 0
     - +8.6 (sign-off, FF)
     - 0 (global routing)
     - 0 (router, 61 minutes); sign-off: none beyond a stock block's
     - 19,536 (cells 14,610 and SRAMs 4,926, sign-off)
     - 107,095
     - Flow run 14: the release run
   * - 15
     - both rounds and the views from a clean clone of 7249de8 (area recovery in the first round); sign-off not run
     - +6.49 (flow final report; first round -1.68)
     - 0
     - +6.61 (flow final report, per-clock paths)
     - 0 (global routing)
     - 0 (router, 50 and 44 minutes); two pins over the slew limit in the flow's report (405.4 and 323.3 ps)
     - 19,308 (cells 14,382 and SRAMs 4,926, floorplan check; 52.13%)
     - 107,147
     - Flow run 15: area recovery in the first ECO round
   * - 16
     - from flow run 15's global-routed database at 7dc89f9 (swaps with loads over 150 ps taken back); first detailed routing killed out of memory (49.0 GB) in iteration 8 with 22 violations
     - +10.0 (first round, estimates)
     - 0
     - +11.6 (first round, estimates)
     - 0 (global routing)
     - not routed
     - not measured
     - not measured
     - Flow run 16: area recovery with a slew margin, stopped by memory
   * - 17
     - second round and the views from flow run 15's first round at 7389cdb (weak drivers strengthened on the extraction), full sign-off with ``--record``
     - +5.2 (sign-off, functional mode at SS; flow report +5.17)
     - 0
     - +7.3 (sign-off, shift mode at SS; FF +8.8)
     - 0 (global routing)
     - 0 (router, 41 minutes); sign-off DRC none beyond a stock block's; slew within limits (288.4 ps at SS)
     - 19,158 (cells 14,232 and SRAMs 4,926, sign-off; 52.14% in the floorplan check)
     - 107,147
     - Flow run 17: area recovery with weak drivers strengthened in the second round
   * - 18
     - both rounds and the views from a clean clone of e6fcb3f in one build, full sign-off with the release bars; database, views and picture byte for byte those of run 17
     - +5.2 (sign-off, functional mode at SS)
     - 0
     - +7.3 (sign-off, shift mode at SS; FF +8.8)
     - 0 (global routing)
     - 0 (router, 47 and 42 minutes, 39.8 and 36.3 GB); sign-off: none beyond a stock block's
     - 19,158 (cells 14,232 and SRAMs 4,926, sign-off; 52.14% in the floorplan check)
     - 107,147
     - Flow run 18: clean build of commit e6fcb3f
   * - 19
     - release run: both rounds, the views and the undecided proof from a clean clone of b31e2a6; figures equal to runs 17 and 18
     - +5.2 (sign-off, functional mode at SS)
     - 0
     - +7.3 (sign-off, shift mode at SS; FF +8.8)
     - 0 (global routing)
     - 0 (router, 55 and 48 minutes, 39.9 and 36.4 GB); sign-off: none beyond a stock block's
     - 19,158 (cells 14,232 and SRAMs 4,926, sign-off; 52.14% in the floorplan check)
     - 107,147
     - Flow run 19: the release run of release 1.1
   * - 20
     - both rounds, the views and the undecided proof from a clean clone of 5415f8d, full sign-off with the release bars; figures, hold page and picture equal to run 19; the tip's gate-level simulation and sign-off on its build
     - +5.2 (sign-off, functional mode at SS)
     - 0
     - +7.3 (sign-off, shift mode at SS; FF +8.8)
     - 0 (global routing)
     - 0 (router, 58 and 49 minutes, 39.9 and 36.1 GB); sign-off: none beyond a stock block's
     - 19,158 (cells 14,232 and SRAMs 4,926, sign-off; 52.14% in the floorplan check)
     - 107,147
     - Flow run 20: clean build of 5415f8d and sign-off of the tip on it
   * - 21
     - both rounds, the views and the undecided proof from a clean clone of d47929b, full sign-off with the release bars (SIGNOFF PASS; the own output load check failed on the views of ac95e40); database equal to run 20's by MD5; the tip's views and sign-off on its build
     - +5.2 (sign-off, functional mode at SS)
     - 0
     - +7.3 (sign-off, shift mode at SS; FF +8.8)
     - 0 (global routing)
     - 0 (router, 55 and 56 minutes, 39.9 and 36.4 GB); sign-off: none beyond a stock block's
     - 19,158 (cells 14,232 and SRAMs 4,926, sign-off; 52.14% in the floorplan check)
     - 107,147
     - Flow run 21: clean build of d47929b and sign-off of the tip on it
   * - 22
     - both rounds from a clean clone of ddce69c (database equal to runs 20 and 21 by MD5); stopped in the views; views of generator d007f5e rebuilt on its build; the tip caade83 on it: SIGNOFF PASS with the release bars and every own check passing
     - +5.2 (sign-off, functional mode at SS)
     - 0
     - +7.3 (sign-off, shift mode at SS)
     - 0 (global routing)
     - 0 (router, 53 and 41 minutes, 39.9 and 36.2 GB)
     - equal to run 21 (same database)
     - 107,147
     - Flow run 22: clean build of ddce69c, new views, and sign-off of the tip on it
   * - 23
     - release run of release 1.2: both rounds, the views and the undecided proof from a clean clone of 0da5901, full sign-off with the release bars; SIGNOFF PASS and every own check passing; database equal to runs 20 to 22 by MD5, views equal to the committed ones, figures and picture equal to run 19
     - +5.2 (sign-off, functional mode at SS)
     - 0
     - +7.3 (sign-off, shift mode at SS; FF +8.8)
     - 0 (global routing)
     - 0 (router, 53 and 55 minutes, 39.8 and 36.3 GB); sign-off: none beyond a stock block's
     - 19,158 (cells 14,232 and SRAMs 4,926, sign-off; 52.14% in the floorplan check)
     - 107,147
     - Flow run 23: the release run of release 1.2
   * - 24
     - both rounds from a clean clone of 56aca6b (the repairs of review rows P-13 to P-18); the views stopped at TT (FLW-0988); sign-off 28 passed, rebuilt and record failed
     - +9.8 (sign-off, functional mode at SS)
     - 0
     - +5.3 (sign-off, FF in both modes)
     - 0 (global routing)
     - 0 (router, 56 and 51 minutes, 36.4 and 37.0 GB)
     - 19,390 (flow report, 52%)
     - not measured
     - Flow run 24: the layout of the repaired RTL
   * - 25
     - both rounds from a clean clone of 56e2dcb (review rows P-13 to P-19); views at 4bdc3bd; sign-off PASS with 29 checks; own tree report failed (clk_core skew 84.7 ps at SS, clk_scan 88.7 ps)
     - +23.4 (sign-off)
     - 0
     - +4.0 (sign-off)
     - 0 (global routing)
     - 0 (router, 60 and 61 minutes, 38.9 and 36.5 GB)
     - 19,397 (flow report, 52%)
     - not measured
     - Flow run 25: the layout of the repaired RTL
   * - 26
     - run 25's build from its first ECO round on, at 910bd84 (clock balance of the second round), then the threshold swaps of f9df31b (variant run12_vt); views at 4bdc3bd; sign-off PASS with 29 checks at c9c9c0b; every own check passes (clk_core skew 47.6 ps at worst, clk_scan 56.7 ps)
     - +22.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0 (global routing)
     - 0 (router, 60 minutes for each round, 38.9 and 38.8 GB)
     - 19,399 (flow report, 52%)
     - not measured
     - Flow run 26: the clock balance of the second ECO round
   * - 27
     - clean clone of bcab0ca by make signoff with the release bars; stopped at the first ECO step (the build-folder lock kept the step's variables from the stage); databases up to the tree equal run 25's by MD5 sum, global routing equal in DEF and guides
     - not timed
     - not timed
     - not timed
     - 0 (global routing)
     - not run
     - not measured
     - not measured
     - Flow run 27: a clean build stopped at the first ECO step
   * - 28
     - clean clone of 29c4619 (release 1.4) by make signoff with the release bars, every stage under the build-folder lock; final database equal to run 26's by MD5 sum (f962b885); SIGNOFF PASS with the release bars (30 checks, record and rebuilt equal) and every own check passing, in 4 h 03 min
     - +22.2 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0 (global routing)
     - 0 (router, 55 and 51 minutes, 38.9 and 38.8 GB)
     - 19,399 (flow report, 52%)
     - not measured
     - Flow run 28: the sign-off run of release 1.4
