Flow run 25: the layout of the repaired RTL
===========================================

Run 25 built commit 56e2dcb from a clean clone beside the specification's lock with an empty
build folder, by ``make final NUM_CORES=10``: synthesis, both ECO rounds, routing and the GDS.
56e2dcb holds the six repairs of review rows P-13 to P-18 and the sequencer of row P-19, which
takes a response's whole configuration in the cycle that accepts its trigger. The run started at
15:10:11 and wrote the final database at 18:48:06 (3 h 38 min, beside a CI run and single-thread
view sessions on run 24's build). The picture of the routed layout is
``runs/flow_25_routed.png``.

.. list-table:: Flow figures of run 25
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - 51% utilization in the placer's report
   * - global routing
     - no overflow on any layer, setup -2.0 ps and hold +13.0 ps after the flow's repair
   * - first ECO round
     - 11,524 area swaps kept (406.1 um2), 48 taken back; functional setup -5.2 ps before and +9.3 ps after, hold +11.5 ps
   * - first detailed routing
     - 0 violations, 1 h 0 min, 38.9 GB
   * - second ECO round
     - 57 weak drivers strengthened; functional setup -2.6 ps before and +25.8 ps after, hold -8.9 ps before and +10.1 ps after (first round's extraction)
   * - second detailed routing
     - 0 violations, 1 h 1 min, 36.5 GB
   * - final report
     - setup +23.38 ps (flow SDC), 52% utilization; database MD5 35c761b51f9f40fade0557e4b3bdd2a7

Views
-----

``make -j6 views`` with the generator of 30437fa stopped in the early sessions at FF of both
modes on FLW-0971: the earliest rising arrival of ``scan_out[9]`` (437.44 ps) lay above the late
model's 370.30 ps at a table load. The delay calculation's earliest rising delay of that output
rises by 80 ps between 76.30 and 76.31 fF added and stays above the latest there, while the
latest stays smooth. The input with the smaller slew can't be the slower one, so since 4bdc3bd
the wire session lowers an earliest delay that lies above the latest of its direction and load
to the latest before it fits the tables. That costs hold margin at the chip rather than giving
it. At the same load the early table still lies up to about 13 ps above its neighbours 0.01 fF
away, inside a window of 0.02 fF. The views of 4bdc3bd built in 17 minutes:

.. list-table:: Wire sessions of run 25
   :header-rows: 1

   * - Model
     - Single-load jumps passed by the bracket
     - Earliest delays lowered to the latest
   * - func and shift at SS
     - 3 and 12, largest 0.026 ps (``scan_out[3]`` at 602.88 fF added)
     - 237, largest by 1.14 ps (``scan_out[1]`` at 76.02 fF added)
   * - func and shift at TT
     - none
     - 267, largest by 0.82 ps (``tx_q[5]`` at 75.16 fF added)
   * - func and shift at FF
     - none
     - 749, largest by 79.28 ps (``scan_out[9]`` at 76.31 fF added)

The views were committed at 2db34f0, with the hold-repair page and the hold risks of this
layout.

Sign-off
--------

``signoff run signoff/nukus_uls.toml -j 12 --record`` on this build at 2db34f0 gave SIGNOFF PASS
with 29 checks passed (frozen, antenna, levels and faults had nothing to judge, and record wrote
``runs/signoff.csv``). A run with both ``--release`` and ``--record`` is refused by the tool.

::

    figures: bench_transform_cycles=5146 bench_fill_cycles=1350 bench_turnaround_cycles=1535 bench_slack_cycles=200 synth_cells=1.0211e+05 die_area_um2=38818 core_area_um2=37036 cell_area_um2=14319 wire_length_um=6.2496e+05 power_mw=61.167 period_ns=1 setup_slack_ns=0.023384 hold_slack_ns=0.004033 timed_endpoints=57197 exceptions=19 excepted_endpoints=511 max_delays_ns=11.1
    SIGNOFF PASS nukus_uls: 29 passed; not applicable: frozen, antenna, levels, faults, record

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on the same build at 8d0e766 (the record
committed) rebuilt nothing and gave SIGNOFF PASS with the release bars, 30 checks passed, record
compared and equal::

    SIGNOFF PASS nukus_uls: 30 passed; not applicable: frozen, antenna, levels, faults

In that run the RTL comparison left 576 of 42,652 points on random cycles, where the first run
left 383. ``make prove-undecided`` after each run proved all of them (383 of 383, then 576 of
576), and the own checks beside the release run gave the same results as below, the tree report
failing again.

.. list-table:: Worst slack of run 25 by mode and corner, sign-off (ps)
   :header-rows: 1

   * - Check
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - setup
     - +23.4
     - +241.5
     - +273.9
     - +4,274.8
     - +4,400.9
     - +4,470.4
   * - hold
     - +19.2
     - +14.0
     - +7.4
     - +14.0
     - +6.9
     - +4.0

The worst setup path runs from ``u_mapper.fill_addr[25]`` into a symbol bank's write data
register. The worst hold paths run from ``scan_in[15]`` into a scan input of ``u_mapper.prod_hi``
(functional mode) and from ``mac_tdata[35]`` into ``u_mac_if.in_data[35]`` (shift mode), both
from input ports.

Own checks
----------

``make checks`` ran beside the first sign-off run and ``make prove-undecided`` after it. Every own
check passed but the tree report:

::

    TREE_REPORT FAIL: worst insertion 340.5 ps (limit 350), worst skew 88.7 ps (limit 80), 15 clock reports; 2 misses, first clk_core skew 84.69357300000001 ps in func SS
    HOLD_TABLE PASS: 5801 hold-repair cells, 584.1 um2, 4.08% of 14319.4 um2 of standard cells (limit 10%)
    CHECK_VIEWS PASS: lef, sdc, liberty of build/flow/views/run12 agree with /work/rel25/build/flow/results/asap7/nukus_uls/run12_eco2/6_final.odb
    OUTPUT_LOADS PASS: 6 logs
    PROVE_UNDECIDED PASS: 28 registers, 383 of 383 undecided bits, 407 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 166 s

The floorplan check, scan chains (16 chains of 868 to 869 flops), scan shift, SLVT share (6.6%),
four-state, readout latency (7 cycles) and transform slack (2,116 cycles) passed too.

.. list-table:: Clock trees of run 25 (tree report, ps)
   :header-rows: 1

   * - Mode and corner
     - Clock
     - Insertion
     - Skew
   * - func SS
     - clk_core
     - 337.1
     - 84.7
   * - func TT
     - clk_core
     - 257.2
     - 69.8
   * - func FF
     - clk_core
     - 214.4
     - 62.0
   * - shift SS
     - clk_scan
     - 340.5
     - 88.7
   * - shift TT
     - clk_scan
     - 267.4
     - 74.8

The other clocks (clk_cfg, clk_mac, clk_tx) have at most 8.3 ps of skew. clk_core's skew at SS
is 84.7 ps against the requirements' 80 ps, and clk_scan's over the four trees 88.7 ps, where
release 1.2's layout had 71.4 ps at worst. The earliest clk_core sinks arrive at 252.4 ps. Which
sinks they are, and why this tree is wider than run 23's with the same clock tree settings, was
not found. The miss needs a new clock tree and layout, which this run does not have.

``make clock-window`` on this build: clk_cfg may lag clk_core by 40.9 ps and lead it by 32.0 ps
at the pins (integration notes, section Clocks). Release 1.2's layout allowed a lag of 5.2 ps.

Not checked
-----------

No chip-level timing of the block was run. Hold at FF is +4.0 ps in sign-off (shift mode), thinner
than release 1.2's +8.8 ps.
