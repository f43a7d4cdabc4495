MAC interface
=============

``uls_mac_if`` joins the MAC (clk_mac, 400 MHz) to the core (clk_core, 1.0 GHz). It carries the
MAC stream into the core through an eight-word asynchronous FIFO, the PSDU request out to the MAC
and the status codes back to it, and it marks the head of the packet that answers each request.
Every MAC port has a flop at the boundary. The FIFO uses Gray pointers, and the request and
status cross as toggles, all through ``uls_sync``.

Ports
-----

================= ===== ====== ====== =========================================================
Port              Dir   Width  Clock  Meaning
================= ===== ====== ====== =========================================================
clk_mac, clk_core in    1             clocks
rst_mac_n         in    1      mac    synchronized reset of the MAC domain
rst_core_n        in    1      core   synchronized reset of the core domain
rst_mac_pin_n     in    1             MAC reset pin, gates the MAC outputs below
rst_core_pin_n    in    1             core reset pin, gates ``mac_tready`` and is sampled on
                                      clk_mac
mac_tdata         in    64     mac    stream word, byte 0 in bits 7:0
mac_tkeep         in    8      mac    byte enables of the last word
mac_tlast         in    1      mac    last word of a packet
mac_tvalid        in    1      mac
mac_tready        out   1      mac    flop, low from the assertion of either reset pin until
                                      the flush is over
mac_req_valid     out   1      mac    PSDU request, held until mac_req_ready, low while
                                      rst_mac_pin_n is asserted
mac_req_ready     in    1      mac
mac_req_bytes     out   23     mac    PSDU length in bytes
mac_status_valid  out   1      mac    one-cycle pulse, low while rst_mac_pin_n is asserted
mac_status        out   8      mac    status code, held until the next pulse
rx_data           out   64     core   FIFO word
rx_keep           out   8      core
rx_last           out   1      core
rx_psdu           out   1      core   the word is the head of the PSDU packet
rx_valid          out   1      core
rx_ready          in    1      core
psdu_req_valid    in    1      core   pulse, with psdu_req_bytes
psdu_req_bytes    in    23     core
psdu_req_busy     out   1      core   a request is on its way to the MAC, or its PSDU head
                                      has not yet reached the parser
status_valid      in    1      core   pulse, with status_code
status_code       in    8      core
mac_flush         out   1      core   pulse, the MAC half was reset and the FIFO flushed
================= ===== ====== ====== =========================================================

Stream FIFO
-----------

The write side registers ``mac_tdata``, ``mac_tkeep``, ``mac_tlast`` and ``mac_tvalid`` at the
boundary, together with the value of ``mac_tready`` that the MAC saw. A word was transferred
when both registered values are high, and it is written into the FIFO one cycle later. The FIFO
holds 74-bit words (64 data, 8 keep, last, PSDU head mark) in eight flop rows written on clk_mac
and read on clk_core.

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
``mac_req_ready`` afterwards. The MAC side then toggles its acknowledge.

The PSDU is the first packet that the MAC starts after the clk_mac edge that transfers the
request (interface specification, section MAC stream). The cycle in which we learn of the
transfer sets a claim flag, and the next packet head that the write side takes clears it and
carries the mark in bit 73 of its FIFO word, which reaches the parser as ``rx_psdu``. A head
shows up in the cycle after its edge too, and the claim is registered, so a head transferred at
the same edge as the request stays a trigger packet. For example, a trigger packet whose head the
MAC offers while ``mac_req_valid`` waits for ``mac_req_ready`` is parsed as a trigger, and the
packet after it is the PSDU.

``psdu_req_busy`` falls once the acknowledge has reached the core and the parser has taken the
marked head. The next request therefore waits for the PSDU of this one to start, and the parser
never holds more than one marked packet, which is what a drain binds to. A pulse that arrives
while ``psdu_req_busy`` is high is ignored.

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
is busy. It holds its valid and ready outputs low and takes no word, request or status.

No reset clears the FIFO pointer or the toggles that the other half reads (the write pointer
and both acknowledge toggles on the MAC side, the read pointer and the request and status
toggles on the core side). A half clears them only while it sees the other half's request or
acknowledge, so the other half is busy and ignores them, and it withdraws its own request only
after it has cleared. The four bits of a ``uls_sync`` cross independently, and this order keeps a
toggle or pointer bit that arrives ahead of the flush bit, by skew or metastability, from being
taken as a request, a status or a word. Both halves are empty at the same time and stay so until
every synchronizer carries the cleared values, which also covers a reset shorter than one cycle
of the other clock (a 3 ns core reset falls between two clk_mac edges).

The MAC side learns of a core reset from the core's flush request only after the core registers
have entered reset and the request has crossed, and by then a short core reset can be over. It
therefore samples ``rst_core_pin_n`` in two clk_mac flops of its own and holds itself busy from
the second sample's assertion until four clk_mac edges after its release. The core raises its
flush request within four core cycles of the assertion, so the MAC side sees it before the hold
ends. ``mac_tready`` is the ready flop ANDed with both reset pins, both samples and the inverse
of the hold, so it falls at the assertion of ``rst_core_n`` and stays low until the flush of
both halves is over. Every word that it accepts after the reset reaches the core, and the words
still in the FIFO at the assertion are flushed. The first sample gates only ``mac_tready``, and
only while the pin or the second sample already holds it low, so its metastability never
reaches a flop.

``mac_tready``, ``mac_req_valid`` and ``mac_status_valid`` are also gated with
``rst_mac_pin_n``, so no transfer completes at an edge after the assertion of the MAC reset.
``rx_valid`` is gated with the synchronized ``rst_core_n``.

A MAC reset raises ``mac_flush`` for one core cycle when the core acknowledges the MAC's flush
request, 8 to 10 core cycles after the assertion. Words that were already in the FIFO can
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
``mac_req_ready`` low (``psdu_req_busy`` must stay high until the PSDU head has reached the
parser, and the pulse is ignored), a MAC reset 0.6 ns after an edge in mid-packet (no handshake
during the reset, ready low 1 ps after the assertion, one ``mac_flush``, a status raised two
core cycles after ``mac_flush`` delivered after the reset, a packet offered in the first cycle
after the reset parsed correctly), and a 3 ns core reset between two clk_mac edges in
mid-packet followed by triggers, a request and a status. Each PSDU of the main flow follows its
own request transfer.

Directed cases check the PSDU binding. A trigger packet whose head is transferred 0 to 6
clk_mac edges before the request, with ``mac_req_ready`` held high, must be parsed as a trigger
and the PSDU after the transfer forwarded. The same holds for a 9-word trigger ahead of a 7-byte
PSDU, and for a trigger that the MAC sends while the request waits for ``mac_req_ready``. In a
fourth case the MAC leaves a request untaken for 150 us, the response underruns and drains, and
a second trigger is answered. The first PSDU, sent once the MAC takes the stale request, must be
dropped whole, a PSDU drained before it arrives must be dropped too, a drain after a PSDU has
passed must drop nothing, and the stream must go on.

``python3 tests/unit/reset/run.py`` (part of ``make test``) runs two Icarus benches of this unit
with its reset synchronizers. ``mac_stream_tb.sv`` makes 320 core resets of 3 to 6 core cycles at
40 phases against clk_mac, with the stream idle or in mid-packet and the MAC offering words from
the first cycle after the release. ``mac_tready`` must be low from the assertion until the flush
is over, and every word that it accepts after the assertion must reach ``rx_data`` in order.
``mac_crossing_tb.sv`` resets either half at 40 phases after a request and a status have been
delivered, with a transport delay of 0.2 or 0.6 ns on the flush bit, on a toggle or on an
acknowledge ahead of its synchronizer. No phantom request transfer, repeated status or stale word
may appear, and the flushed status must arrive exactly once.

The top-level testbench cannot make the second pulse, because the sequencer raises
``psdu_req_valid`` only while ``psdu_req_busy`` is low.

Open items
----------

* The FIFO's full-rate claim rests on the pointer round trip worked out above and was not
  measured by the testbench, whose MAC idles one cycle in four.
* A core reset in mid-packet lets the rest of that packet through once the flush is over. The
  parser rejects it as a malformed frame or for its FCS, and the next packet is parsed normally.
