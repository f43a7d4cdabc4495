Integration notes
=================

Nukus-ULS is delivered as one hard block (``nukus_uls``) with its GDS, LEF abstract, Liberty
views for the functional and shift modes, the gate netlist, SPEF and the constraints by mode.
This page lists what the chip must provide around it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source and relation
   * - clk_core
     - 1.0 GHz
     - system PLL
   * - clk_cfg
     - 500 MHz
     - the chip clock controller's divide-by-two of clk_core, rising edges aligned with every other clk_core rising edge
   * - clk_mac
     - 400 MHz
     - MAC clock, asynchronous
   * - clk_tx
     - 80 MHz
     - RF synthesizer, asynchronous, one sample a cycle

clk_cfg must reach its pin in phase with clk_core. The block's paths between the two clocks are
one core period long and are timed with the two pins' arrivals as the chip's trees deliver
them, so the chip must balance the two pins to each other within the skew that the block's
timing views assume (the ``clk_cfg`` and ``clk_core`` source latencies in the Liberty views
are zero). The clk_cfg and clk_core pins sit side by side on the north edge for this reason.

In shift mode the tester's clk_scan (100 MHz) must drive all four clock pins, with scan_en
and scan_mode held at 1. The block's four trees are balanced to one insertion target, so the
four pins must be driven from one point with matched delays.

Resets
------

Each of ``rst_core_n``, ``rst_cfg_n``, ``rst_mac_n`` and ``rst_tx_n`` may assert at any time
and must be held low for at least three cycles of its own clock. Release is synchronized inside
the block. During scan shift every reset pin must be held high.

Scan
----

Sixteen chains run from ``scan_in[15:0]`` to ``scan_out[15:0]`` on the south edge. In the
functional mode scan_en and scan_mode must be tied or driven low.

Power
-----

The block's supply pins are its VDD and VSS straps on M9. The chip's grid lands on them. The
block uses M1 to M7 for signals and M8 and M9 for its grid, so the chip must not route over it
on M1 to M7. Static drop inside the block is budgeted at 2% of the supply from those straps;
the chip's own drop to the straps comes on top and must be budgeted by the chip.

Figures of the current layout
-----------------------------

These come from flow run 7 and its sign-off run, and they change with each pass (the run
records in ``runs/`` give them). The views come from ``make views`` on the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock insertion at the registers, SS
     - clk_core 254 to 310 ps, clk_cfg 307 to 316 ps, clk_mac 287 to 295 ps, clk_tx 279 to 296 ps
   * - clock insertion at the registers, FF
     - clk_core 156 to 201 ps, the other three within 166 to 187 ps
   * - power on the workload at TT
     - 60.1 mW, of which 10.8 mW in the clock network
   * - static drop inside the block at that power
     - VDD 1.77%, VSS 2.14% (over the 2% budget, at the descriptor SRAM)

The block does not meet setup at SS yet (-33.5 ps inside, on the output rotator). The Liberty
views model the port paths only, so that miss does not show in them.
