Interface
=========

This is Nukus-ULS as chip integration and verification see it at its pins. The block takes a
trigger frame from the MAC, answers it with a TB PPDU on the RF port exactly one SIFS after the
trigger ended on air, and asks the MAC for the PSDU on the way. Firmware sets it up over
AXI4-Lite. Parts that other units own (status codes, the first-sample count) are summarized here
and defined in their unit specifications.

Ports
-----

Every input and output of the MAC, AXI4-Lite and RF interfaces has a flop at the boundary.
Ready and valid outputs are also gated with their domain's reset, so they fall as soon as the
reset pin asserts.

================== ===== ====== ======== =========================================================
Port               Dir   Width  Clock    Meaning
================== ===== ====== ======== =========================================================
clk_core           in    1               1.0 GHz
clk_cfg            in    1               500 MHz, clk_core divided by two, edges aligned
clk_mac            in    1               400 MHz, asynchronous
clk_tx             in    1               80 MHz, asynchronous, one sample a cycle
rst_core_n         in    1      async    reset of the core domain, active low
rst_cfg_n          in    1      async    reset of the register domain
rst_mac_n          in    1      async    reset of the MAC domain
rst_tx_n           in    1      async    reset of the RF domain
mac_tdata          in    64     clk_mac  stream word, byte 0 in bits 7:0
mac_tkeep          in    8      clk_mac  byte enables; only the last word may have bytes
                                         missing, contiguous from byte 0
mac_tlast          in    1      clk_mac  last word of a packet
mac_tvalid         in    1      clk_mac
mac_tready         out   1      clk_mac
mac_req_valid      out   1      clk_mac  PSDU request, held until mac_req_ready
mac_req_ready      in    1      clk_mac
mac_req_bytes      out   23     clk_mac  PSDU length in bytes
mac_status_valid   out   1      clk_mac  one-cycle pulse
mac_status         out   8      clk_mac  outcome code of a trigger
cfg_awaddr         in    12     clk_cfg  write address
cfg_awvalid        in    1      clk_cfg
cfg_awready        out   1      clk_cfg
cfg_wdata          in    32     clk_cfg
cfg_wstrb          in    4      clk_cfg
cfg_wvalid         in    1      clk_cfg
cfg_wready         out   1      clk_cfg
cfg_bresp          out   2      clk_cfg  OKAY (0) or SLVERR (2)
cfg_bvalid         out   1      clk_cfg
cfg_bready         in    1      clk_cfg
cfg_araddr         in    12     clk_cfg  read address
cfg_arvalid        in    1      clk_cfg
cfg_arready        out   1      clk_cfg
cfg_rdata          out   32     clk_cfg
cfg_rresp          out   2      clk_cfg  OKAY (0) or SLVERR (2)
cfg_rvalid         out   1      clk_cfg
cfg_rready         in    1      clk_cfg
cfg_irq            out   1      clk_cfg  level, high while an enabled interrupt status bit is set
tx_i, tx_q         out   12     clk_tx   I/Q sample, two's complement
tx_valid           out   1      clk_tx   a sample is on tx_i and tx_q
tx_sample_count    in    32     clk_tx   RF timing unit's sample count, +1 every clk_tx
scan_in            in    16              scan chain inputs
scan_out           out   16              scan chain outputs
scan_en            in    1               0 in functional mode
scan_mode          in    1               0 in functional mode
================== ===== ====== ======== =========================================================

MAC stream
----------

The MAC sends two kinds of packets on the valid/ready stream, each ending with ``mac_tlast``.

A trigger packet is one RX vector word followed by the trigger MPDU, FCS included. MPDU byte i
is in byte i mod 8 of word 1 + i / 8.

======= =========== ==============================================================
Bits    Name        Meaning
======= =========== ==============================================================
31:0    eof_time    value of ``tx_sample_count`` at which the trigger ended on air
47:32   cfo         carrier offset, signed (units in the Output unit specification)
55:48   rssi        signed dBm
63:56               reserved, write 0
======= =========== ==============================================================

A PSDU packet is exactly ``mac_req_bytes`` bytes and has no RX vector. The PSDU is the first
packet that the MAC starts after the clk_mac edge that transfers the request. A packet started
at or before that edge is a trigger packet. The MAC must send the PSDU of every request that it
takes, because the block raises no further request until the PSDU's first word has arrived.

The parser reports every trigger packet. A trigger that is not for us, or is broken, is
rejected with one of the reason codes of the Trigger parser specification (section Verdict),
which reaches the MAC as a status code.

Request and status
------------------

Shortly after a trigger packet's last word (once the PPDU parameters are computed and the
request has crossed into clk_mac), ``mac_req_valid`` rises with ``mac_req_bytes`` if the trigger
is answered. It stays high
until the first clk_mac edge at which ``mac_req_ready`` is high, and falls in the next cycle.
Exactly one transfer happens per request. Note that ``mac_req_ready`` is registered, so the
MAC must not treat a second edge with both high as a second request. It cannot happen, since
``mac_req_valid`` is low in the cycle after the transfer.

Every trigger packet produces one ``mac_status_valid`` pulse for the MAC, either for its reject
or for the end of its response (sent, late, underrun, aborted, flushed, busy, disabled or
unsupported). A reset can take a status away, as section Resets states. The codes are defined
in the Sequencer specification, section Outcomes. A code stays on ``mac_status`` until the next
pulse, and pulses are at least a few clk_mac cycles apart.

Payload timing
--------------

The PSDU is read as the LDPC encoder needs it, so ``mac_tready`` may stay low at times. The MAC
must offer PSDU word w (counting from 0) no later than 20 us + w x 80 ns after the clk_mac
edge that accepted the request, whenever the block is ready for it. Delivering earlier is
always allowed. A word that is late by this rule can cause an underrun, which ends the response
(status underrun) and drains the rest of the PSDU.

The rule comes from the earliest data symbol and the fastest consumption. The trigger's last
word must arrive within about 14 us of the end of the frame on air, for the first legacy sample
to leave in time, so the request is accepted at most about 14.2 us after it. The shortest
preamble (L-STF, L-LTF, L-SIG, RL-SIG, the SIG field, STF and one 4.0 us LTF) is 44 us, so the
first data symbol is read out 60 us after the end of the trigger at the earliest. The fill and
the 1,024-point transform of a symbol (about 1.1 us and 5.2 us) must be done by then, so the
bits of data symbol n are needed by 54.7 + 13.6 n us. The heaviest load is RU996 at 4096-QAM,
rate 5/6 and 0.8 us GI: 9,800 data bits, about 153 words, per 13.6 us symbol. By the rule,
the last word of symbol n is offered by 14.2 + 20 + 12.25 (n + 1) = 46.5 + 12.25 n us, which
leaves at least 8 us. The pace of 80 ns a word (100 bytes per us) is about 1/32 of what the
stream can carry.

For example, with a 2,000-byte PSDU (250 words) the MAC may start 20 us after the request and
must have offered the last word by 20 + 249 x 0.08 = 39.9 us after it. A pause of 30 us after
the start breaks the rule for a PSDU of this size and leads to an underrun.

Registers
---------

All registers are 32 bits wide at word addresses, and address bits 1:0 are ignored. Bits not
listed read as 0. Writes honour
``cfg_wstrb`` byte by byte on the configuration registers. A write to a read-only or unmapped
address, or a read of an unmapped address, is answered SLVERR and changes nothing.

====== ================= ==== ========== ========================================================
Offset Name              Type Reset      Content
====== ================= ==== ========== ========================================================
0x000  ID                RO   0x554C5301 identification
0x004  CTRL              RW   0          bit 0 enable; while 0, triggers are answered with the
                                         disabled status
0x008  AID               RW   0          11:0 our AID12, 1 to 2006
0x00C  SIFS_SAMPLES      RW   1280       15:0 SIFS in samples at 80 Msps
0x010  TX_LATENCY        RW   0          15:0 RF transmit latency in samples
0x014  HE_BASE           RW   0          6:0 first descriptor of the HE program
0x018  EHT_BASE          RW   64         6:0 first descriptor of the EHT program
0x01C  BSS_COLOR         RW   0          5:0 BSS colour for HE-SIG-A and U-SIG
0x020  SCRAMBLER_SEED    RW   0x7FF      10:0 scrambler initial state; a write whose merged
                                         bits 6:0 are 0 is refused (SLVERR, old value kept),
                                         because the 7-bit HE scrambler would never leave 0
0x024  TX_GAIN           RW   16384      15:0 gain in Q2.14 (16384 is 1.0)
0x028  STATUS            RO   1          bit 0 core out of reset, bit 1 a descriptor low word
                                         is staged
0x02C  TX_POWER          RO   0          7:0 transmit power of the last response, signed dBm
0x030  IRQ_STATUS        W1C  0          6:0 event bits (below), set by the event, cleared by
                                         writing 1
0x034  IRQ_ENABLE        RW   0          6:0 interrupt enables, same bits
0x040  COUNT_TRIGGER     RC   0          15:0 events, any write clears
0x044  COUNT_REJECT      RC   0          15:0
0x048  COUNT_RESPONSE    RC   0          15:0
0x04C  COUNT_LATE        RC   0          15:0
0x050  COUNT_UNDERRUN    RC   0          15:0
0x054  COUNT_ABORT       RC   0          15:0
0x058  COUNT_UNSUPPORTED RC   0          15:0
0x060  PERF_TRANSFORM    RC   0          15:0 longest 1,024-point transform in core cycles
0x064  PERF_FILL         RC   0          15:0 longest 1,024-point data-symbol fill
0x068  PERF_TURNAROUND   RC   0          15:0 longest trigger-to-first-sample turnaround
0x06C  PERF_SLACK        RC   0xFFFF     15:0 least readout slack; a write sets 0xFFFF
0x400  DESCRIPTOR        RW              descriptor table window, below
0x800  TWIDDLE           RW              twiddle table window, below
====== ================= ==== ========== ========================================================

RC registers clear on any write and answer OKAY. The event bits, in IRQ_STATUS and IRQ_ENABLE
order, are: 0 trigger, 1 reject, 2 response, 3 late, 4 underrun, 5 abort, 6 unsupported. The
sequencer raises each event once per outcome (Sequencer specification, section Outcomes), and
each is counted exactly once, also when two events come in consecutive core cycles. An event in
the same core cycle as a clear is counted after the clear, so it is never lost. An event in the
core cycle of a write of 1 to its IRQ_STATUS bit leaves the bit set. Counters wrap at 65,535.

A response keeps the configuration that was in force in the core cycle in which its trigger was
accepted, BSS colour included, and CTRL bit 0 is judged in that same cycle. A later register
write, clearing CTRL bit 0 or a cfg reset acts on later triggers only.

Table windows
-------------

The descriptor table has 128 entries of 64 bits. Entry e has its low word at 0x400 + 8e and its
high word at 0x404 + 8e. Neither SRAM has a write mask, so the low word is staged in a register
and all 64 bits are written when the high word arrives:

* A low-word write only loads the staging register (and sets STATUS bit 1). It answers OKAY and
  changes no entry. A lone low-word write therefore has no effect on the table until some
  high-word write follows.
* A high-word write to entry e writes {high word, staging register} to entry e, whichever entry's
  address loaded the staging register, and clears STATUS bit 1. The staging register keeps its
  value.
* A read of either address reads entry e from the table and returns its low or high half. It
  never returns the staging register.
* A write with ``cfg_wstrb`` other than 0xF to either window is answered SLVERR and changes
  nothing, the staging register included.
* A cfg reset clears STATUS bit 1 and leaves the staging register as it was.

The twiddle table has 256 words of 32 bits at 0x800 + 4a, written and read whole.

Firmware loads the programs while the block is idle, low word then high word per entry. The
accesses can still meet the block's own use:

* Descriptor table: the sequencer has priority, and an AXI access waits at most one core cycle
  (Sequencer specification, section Descriptor table window). A write to an entry of the running
  program is used in this response if the sequencer has not yet fetched it, and in the next
  response otherwise.
* Twiddle table: the IFFT engine has priority and the AXI access takes a free cycle (the IFFT
  specification states the wait). A write during a transform may be seen by that transform or
  not, the order is free, so the table is written at boot only.

A table access takes a few clk_cfg cycles plus the owner's wait. While a table access waits for
its owner, a register access on the other channel waits for it, then executes as usual. While
the core reset is asserted, every access to either window is answered SLVERR and changes
nothing. That includes a descriptor low-word write, so the staging register and STATUS bit 1
keep their values, and a high word written after the reset pairs with the last low word that
was answered OKAY. A core reset while a table access is under way answers it SLVERR, and the
write may or may not have reached the table. An access that the reset meets as it starts can
instead be carried out after the reset and answered as usual. Since a core reset leaves the
SRAM contents, every write answered OKAY can be read back.

Resets
------

Each domain can be reset alone. The domain's ready and valid outputs fall at the assertion
itself. Its registers take the reset through a two-stage synchronizer, whose output changes on
the second clock edge after the pin, so all of them enter reset on the third edge after the
assertion and leave it on the third edge after the release. A reset must last at least three
cycles of its clock.

============ =====================================================================================
Reset        Effect
============ =====================================================================================
rst_mac_n    ``mac_tready``, ``mac_req_valid`` and ``mac_status_valid`` fall at the assertion. The
             MAC stream FIFO and the request and status handshakes are flushed on both sides, the
             parser drops the packet in progress and waits for a packet head, and the sequencer
             ends a response in flight with the flushed status (Sequencer specification). That
             status is delivered once the flush is over, at about the time ``mac_tready`` rises
             again, a few clk_mac cycles after the release. Any other request or status not yet
             delivered at the assertion is lost, and so is the verdict on a trigger that the
             parser has not finished. If the MAC goes on with a packet that the reset cut, the
             rest arrives as a new packet and is rejected, usually as malformed (0x22), after
             the flushed status.
rst_core_n   Every core unit returns to idle, and a response in flight is lost with no status.
             The MAC stream FIFO and its handshakes are flushed on both sides. ``mac_tready``
             falls at the assertion of ``rst_core_n`` and stays low until the flush of both
             halves is over. The rest of a packet cut by the reset arrives as a new packet and
             is rejected. Table accesses answer SLVERR. Counters, interrupt status and
             performance registers clear, and TX_POWER returns to 0. The configuration registers
             and both tables keep their contents.
rst_cfg_n    Every AXI ready and valid output falls at the assertion, an access in progress gets
             no response, and the configuration registers return to their reset values (so the
             block is disabled). Counters and tables keep their contents.
rst_tx_n     ``tx_valid`` falls at the assertion. A response in flight is aborted and reported
             with the aborted status (Output unit specification). A response that starts while
             ``rst_tx_n`` is asserted waits for the tx reset to end, and is sent on its count if
             that is still ahead, else reported late. One that starts in the first few clk_tx
             cycles after the assertion, before the core has seen the link lost, is reported
             aborted instead.
============ =====================================================================================

An access in the first cycle after any reset is accepted once the port's ready is high. For the
MAC stream that is after the flush handshake.

First sample
------------

The release count is computed from the RX vector as ``eof_time + SIFS_SAMPLES - TX_LATENCY``
minus the block's fixed pin-to-pin latency (Sequencer specification, section Release count and
TX power). The first sample of a response is on ``tx_i`` and ``tx_q`` with ``tx_valid`` high in
the clk_tx cycle in which ``tx_sample_count`` at the pin equals
``eof_time + SIFS_SAMPLES - TX_LATENCY`` (modulo 2^32), as the Output unit specification derives.
For example, an end-of-frame time of 0x0000_1000 with the reset SIFS of 1,280 samples and a
transmit latency of 100 puts the first sample at count 0x0000_149C. Samples then follow in every
clk_tx cycle without a gap until the response ends.
