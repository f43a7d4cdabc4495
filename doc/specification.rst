Nukus-ULS specification
=======================

Nukus-ULS builds the uplink response of a single-stream Wi-Fi 6/7 client. The MAC hands the
block a trigger frame from the access point, headed by its RX vector. The block parses it, finds
the User Info field of our association ID, and produces the trigger-based (TB) PPDU as 12-bit
I/Q samples at 80 Msps. The first sample leaves exactly one SIFS (16 us) after the trigger ended
on air. The block is one flat ASAP7 level named ``nukus_uls`` whose datapath runs at 1.0 GHz.

This document is the plan made exact. Each unit has its own section below, and the ports,
registers and protocols seen from outside are in the interface specification. The floorplan,
power grid and clock trees are derived in the floorplan specification.

Scope
-----

The block answers Basic triggers of both variants (HE and EHT) in an 80 MHz channel, with one
spatial stream on any resource unit of that channel (RU26 to RU996), LDPC coding, HE-MCS 0 to 11
and EHT-MCS 0 to 13. A trigger that asks for anything else (BCC data, DCM, STBC, another
bandwidth, a second stream) is answered with an "unsupported" status to the MAC and no PPDU,
because a wrong PPDU is worse than none. The supported set is listed exactly in the section on
PPDU parameters.

Data flow
---------

Samples flow west to east. A response passes the units in this order:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Unit
     - Clock
     - Job
   * - ``uls_mac_if``
     - clk_mac, clk_core
     - MAC stream FIFO (8 x 73 bits, Gray pointers), PSDU request and status back to the MAC
   * - ``uls_trigger_parser``
     - clk_core
     - RX vector, trigger frame parse, Common Info, variant, User Info match on AID12, FCS, payload forwarding and drain
   * - ``uls_regs``
     - clk_cfg, clk_core
     - AXI4-Lite registers, counters, interrupt, descriptor and twiddle windows
   * - ``uls_sequencer``
     - clk_core
     - PPDU parameters, descriptor program in the 128x64 SRAM, symbol jobs, release count, TX power
   * - ``uls_sig_encoder``
     - clk_core
     - BCC rate 1/2 and interleaver for L-SIG, RL-SIG, HE-SIG-A and U-SIG
   * - ``uls_ldpc_encoder``
     - clk_core
     - scrambler, pre-FEC padding, QC-LDPC, shortening, puncturing, repetition, post-FEC padding
   * - ``uls_mapper``
     - clk_core
     - constellation mapping, tone mapping, pilots, preamble sequences, fills a symbol set
   * - ``uls_ifft``
     - clk_core
     - three sets of four 256x32 banks, twiddle table, radix-2 engine, set hand-off
   * - ``uls_output``
     - clk_core, clk_tx
     - readout with cyclic prefix, NCO rotation, rounding, sample FIFO into clk_tx, release timer

A symbol is one job. The sequencer issues a job for every symbol of the PPDU in order. The
mapper fills the oldest free set with the symbol's frequency-domain points, the IFFT engine
transforms the oldest filled set in place, and the output unit reads the oldest transformed set
out through the cyclic prefix. Each set moves on as soon as its own work ends, so the three
roles do not change together at symbol boundaries.

Timeline of a response
----------------------

The figures below are in clk_core cycles, as built. The trigger's last word counts from the
cycle it is accepted from the MAC FIFO.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Budget
     - Limit
   * - last word to trigger verdict (FIFO crossing done, parse, FCS)
     - 5
     -
   * - PPDU parameters
     - at most 371
     -
   * - L-STF fill of 256 points, four writes a cycle
     - about 70
     -
   * - 256-point transform, one engine
     - 1,050
     -
   * - symbol-bank read to output FIFO write
     - 7
     - 7
   * - first legacy sample queued (measured by the bench)
     - 1,535
     - 2,000
   * - 1,024-point transform
     - 5,146
     - 5,200
   * - 1,024-point data-symbol fill (measured by the bench)
     - 1,350
     - 13,600

Legacy symbols last 4,000 cycles (320 samples) and 1,024-point symbols 13,600, 14,400 or 16,000
cycles with 0.8, 1.6 or 3.2 us guard intervals. With eight 1x LTFs (4,800 cycles each) the first
data symbol's fill can start only when the sixth LTF has been read out, and its transform must
end when the eighth has, which leaves 9,600 cycles for fill and transform. The fill is held to about 1,350 cycles for
that reason, well under the specification's 13,600, and the set hand-off check of the IFFT
model finds a least slack of 2,102 cycles over every field sequence.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
     - Domain
   * - clk_core
     - 1.0 ns
     - master
     - parser, sequencer, LDPC, mapper, IFFT, output front end, both tables
   * - clk_cfg
     - 2.0 ns
     - clk_core/2 in phase, timed both ways
     - AXI4-Lite registers
   * - clk_mac
     - 2.5 ns
     - asynchronous
     - MAC FIFO write side, request and status
   * - clk_tx
     - 12.5 ns
     - asynchronous
     - output FIFO read side, release timer, I/Q port
   * - clk_scan
     - 10.0 ns
     - shift mode only, on all four clock ports
     - every register

clk_cfg and clk_core are synchronous, so a cfg-to-core or core-to-cfg path is a one-period
(1.0 ns) path between two separately built trees. A core event for clk_cfg is held for two core
cycles, because clk_cfg samples only every other core edge, and the core acts once per cfg write
although it sees each cfg strobe on two core edges. clk_mac and clk_tx are asynchronous to
everything, and their only crossings are the two Gray-pointer FIFOs and the request, status,
release-count and flush handshakes, each bounded to one core period.

Resets
------

Each domain has its own reset (``rst_core_n``, ``rst_cfg_n``, ``rst_mac_n``, ``rst_tx_n``, active
low). Assertion is asynchronous and release is synchronized in the domain by a two-stage
``uls_reset_sync``, whose output is gated by the raw pin so that it falls with the pin. Registers
take the synchronized reset synchronously, because ASAP7 scan flops have no reset pin, and
datapath registers have no reset. A reset must be held for at least three cycles of its own clock.

No port accepts a transfer while the logic behind it is in reset, counted from the assertion
itself, so every ready and valid output is gated by its domain's reset. Every clock gate is open
while its domain's reset is asserted, so that registers behind it see edges. A FIFO or handshake
between two domains is flushed whole while either side is in reset, and the flush request is held
until both sides have cleared their halves and acknowledged it. What a reset of each domain alone
does to a response in flight is stated in the interface specification.

Modes
-----

In the functional mode ``func``, scan_en and scan_mode are 0. In the shift mode ``shift`` both
are 1 and clk_scan at 100 MHz drives all four clock ports. The reset synchronizers are bypassed
by scan_mode. Clock gates (``uls_clock_gate`` around the ICG cell) take scan_en as their test
enable and sit at unit level, a few per unit.

Memories
--------

All 14 SRAMs are on clk_core, each behind a wrapper (``uls_sram_256x32``, ``uls_sram_128x64``)
around the kit macro (``fakeram7_256x32``, ``fakeram7_128x64``, single port). Read data appears
one cycle after the chip enable, and a read during a write to the same word returns the old
word. The wrappers' simulation models (``sim/``) are the project's own.

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Use
   * - 256x32 symbol banks
     - 12
     - three sets of four banks, one word is {I[15:0], Q[15:0]}
   * - 256x32 twiddle table
     - 1
     - quarter-wave cos and sin, written over AXI at boot
   * - 128x64 descriptor table
     - 1
     - HE and EHT descriptor programs, written over AXI, read by the sequencer

RTL freeze
----------

The RTL is frozen at commit f6eb22e. Its last change registers the sample ahead of the output
rotator's products, because the layout of flow run 7 missed setup at SS on that stage. Any later
change to ``rtl/`` needs a reason from a report, a review row or a failing test, and it is
recorded with that reason in the commit and in the review table or the run record.

Release
-------

Release 1.0 implements this specification with the RTL frozen above. It is commit 30fc7b9,
tagged ``v1.0`` in the repository. Its layout is the closing run's (flow run 13), which the
release run (flow run 14) built again from a clean clone of that commit and signed off with
SIGNOFF PASS in both modes at SS, TT and FF, at 53.16% utilization, which fails the floorplan's
52% within one point.

Release 1.1 is commit b31e2a6, tagged ``v1.1``, with the same RTL and constraints and a flow
that recovers area in the first ECO round. Its release run (flow run 19) built it from a clean
clone and signed it off with SIGNOFF PASS in both modes at SS, TT and FF and every own check
passing (52.14%).

Release 1.2 is commit 0da5901, tagged ``v1.2``, with the layout, RTL and constraints of release
1.1 and hand-off models whose output tables are timed with the block's wire. Its release run
(flow run 23) built it from a clean clone and signed it off with SIGNOFF PASS in both modes at
SS, TT and FF and every own check passing. Its hand-off views are described in
the hand-off views page. What is left open is listed in the README's section Closed and open.

Units
-----

.. include:: units/mac_if.rst
.. include:: units/parser.rst
.. include:: units/regs.rst
.. include:: units/sequencer.rst
.. include:: units/ppdu_params.rst
.. include:: units/sig_encoder.rst
.. include:: units/ldpc.rst
.. include:: units/mapper.rst
.. include:: units/ifft.rst
.. include:: units/output.rst
