MAC interface
=============

``uls_mac_if`` joins the MAC (clk_mac, 400 MHz) to the core (clk_core, 1.0 GHz). It carries the
MAC stream into the core through an eight-word asynchronous FIFO, the PSDU request out to the MAC
and the status codes back to it. Every MAC port has a flop at the boundary. The FIFO uses Gray
pointers, and the request and status cross as toggles, all through ``uls_sync``.

Ports
-----

================= ===== ====== ====== =========================================================
Port              Dir   Width  Clock  Meaning
================= ===== ====== ====== =========================================================
clk_mac, clk_core in    1             clocks
rst_mac_n         in    1      mac    synchronized reset of the MAC domain
rst_core_n        in    1      core   synchronized reset of the core domain
mac_tdata         in    64     mac    stream word, byte 0 in bits 7:0
mac_tkeep         in    8      mac    byte enables of the last word
mac_tlast         in    1      mac    last word of a packet
mac_tvalid        in    1      mac
mac_tready        out   1      mac    flop, and low while rst_mac_n is asserted
mac_req_valid     out   1      mac    PSDU request, held until mac_req_ready
mac_req_ready     in    1      mac
mac_req_bytes     out   23     mac    PSDU length in bytes
mac_status_valid  out   1      mac    one-cycle pulse
mac_status        out   8      mac    status code, held until the next pulse
rx_data           out   64     core   FIFO word
rx_keep           out   8      core
rx_last           out   1      core
rx_valid          out   1      core
rx_ready          in    1      core
psdu_req_valid    in    1      core   pulse, with psdu_req_bytes
psdu_req_bytes    in    23     core
psdu_req_busy     out   1      core   a request is on its way to the MAC
status_valid      in    1      core   pulse, with status_code
status_code       in    8      core
mac_flush         out   1      core   pulse, the MAC half was reset and the FIFO flushed
================= ===== ====== ====== =========================================================

Stream FIFO
-----------

The write side registers ``mac_tdata``, ``mac_tkeep``, ``mac_tlast`` and ``mac_tvalid`` at the
boundary, together with the value of ``mac_tready`` that the MAC saw. A word was transferred
when both registered values are high, and it is written into the FIFO one cycle later. The FIFO
holds 73-bit words (64 data, 8 keep, last) in eight flop rows written on clk_mac and read on
clk_core.

Because ``mac_tready`` is a flop, it must promise room for a word that the MAC may hand over
at the next edge while the previous word still sits in the input register. We raise it only when
the occupancy seen on the write side (write pointer minus the synchronized read pointer), plus
the word being written, plus one word for the current ``mac_tready``, is below eight. The read
pointer arrives late through its synchronizer, so the estimate is never too low.

The read side loads a registered output word whenever the FIFO is not empty and the output is
free or being taken. ``rx_valid`` is that register's valid bit. The parser sees a new word in
the cycle after the Gray write pointer has passed its two synchronizer stages.

In a full-rate burst the round trip of the pointers (synchronizer, read, synchronizer back)
takes about five clk_mac cycles, which the eight rows cover, so the MAC can send a word every
clk_mac cycle as long as the parser takes one every core cycle.

PSDU request
------------

A ``psdu_req_valid`` pulse stores ``psdu_req_bytes`` in a core register, toggles the request flag
and raises ``psdu_req_busy``. The MAC side sees the toggle after two clk_mac edges, loads
``mac_req_bytes`` from the stored value (it is static while the toggle crosses) and raises
``mac_req_valid``. ``mac_req_ready`` is registered at the boundary, so we learn of the transfer
one cycle after its edge. In that cycle ``mac_req_valid`` is masked by the registered ready and
shown value, so exactly one transfer happens per request, whatever the MAC does with
``mac_req_ready`` afterwards. The MAC side then toggles its acknowledge, and ``psdu_req_busy``
falls when the acknowledge reaches the core. A pulse that arrives while ``psdu_req_busy`` is high
is ignored.

Status
------

A ``status_valid`` pulse sends ``status_code`` as a toggle with the code held in a core register.
The MAC side answers each toggle with a one-cycle ``mac_status_valid`` and the code on
``mac_status``, and toggles its acknowledge. One code is in flight and one more can wait. A third
pulse in that time replaces the waiting code. The sequencer spaces its status pulses 16 cycles
apart, which is more than the handshake needs (about 8 core cycles).

Resets and flush
----------------

Each half has a flush request flop that its own reset sets. The request stays set until the
other half has answered with its acknowledge, and the acknowledge is held until the request
has gone. While any of these four flags is set, or its synchronized copy on this side, the half
holds its FIFO pointer, its toggles and its valid and ready outputs at zero. Both halves are
therefore empty at the same time and stay so until every synchronizer carries the cleared
values, which is what protects against a reset shorter than one cycle of the other clock (a
3 ns core reset falls between two clk_mac edges).

``mac_tready``, ``mac_req_valid`` and ``mac_status_valid`` are gated with ``rst_mac_n``, which
asserts with the reset pin itself, so no transfer completes at an edge after the assertion.
``rx_valid`` is gated with ``rst_core_n`` in the same way.

A MAC reset raises ``mac_flush`` for one core cycle when the core acknowledges the MAC's flush
request, about three core cycles after the assertion. Words that were already in the FIFO can
reach the parser in that time, and ``mac_flush`` tells the parser to drop the packet. A request or
status in flight is lost in either direction, and so is a status waiting on the core side when
``mac_flush`` pulses.

The sequencer answers ``mac_flush`` with the flushed status of the response it cancels, so that
status arrives while the flush is still under way. The core side keeps a status that arrives in
this time as the waiting code and starts its toggle in the first cycle after the flush, so the
MAC gets it at about the time ``mac_tready`` rises again. Only the latest such code is kept.
The sequencer raises no other status after the flushed one until the flush is over, because
the FIFO is empty and the parser has been cleared.

Verification
------------

``tests/unit/front/front_tb.sv`` runs this unit with the trigger parser at the real clock
periods (see the Trigger parser specification for the packet cases). It checks every forwarded
word, exactly one MAC transfer per request with its byte count, one single-cycle
``mac_status_valid`` per status in order, a second ``psdu_req_valid`` pulse while the MAC holds
``mac_req_ready`` low (``psdu_req_busy`` must stay high and the pulse is ignored), a MAC reset
0.6 ns after an edge in mid-packet (no handshake during the reset, ready low 1 ps after the
assertion, one ``mac_flush``, a status raised two core cycles after ``mac_flush`` delivered
after the reset, a packet offered in the first cycle after the reset parsed correctly), and a
3 ns core reset between two clk_mac edges in mid-packet followed by triggers, a request and a
status.

The top-level testbench cannot make the second pulse. The sequencer raises a request only after
a new trigger, and the MAC sends nothing between a request and its PSDU, so the acknowledge of
one request is back long before the next one can be raised.

Open items
----------

* The FIFO's full-rate claim rests on the pointer round trip worked out above and was not
  measured by the testbench, whose MAC idles one cycle in four.
* A core reset in mid-packet lets the rest of that packet through once the flush is over. The
  parser rejects it as a malformed frame or for its FCS, and the next packet is parsed normally.
