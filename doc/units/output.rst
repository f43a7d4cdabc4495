Output unit
===========

The output unit (``uls_output``) turns transformed symbol sets into the 12-bit I/Q stream at the
east edge. On clk_core it reads each set with its cyclic prefix, rotates every sample by the
carrier-offset NCO, rounds it to 12 bits and writes it into an asynchronous sample FIFO. On clk_tx
a release timer holds the FIFO until the RF timing unit's sample count reaches the release count,
then sends one sample per cycle until the response ends. The unit reports the outcome of every
response to the sequencer.

A response begins with ``release_valid``, which carries the release count and the RX vector's
carrier offset. From then on the unit takes the oldest transformed set whenever ``ro_valid`` is
high, reads it, frees it with ``ro_done`` and moves to the next, until it has read the set whose
tag has ``last`` set. Reads are paced by free space in the FIFO, so before the release the FIFO
fills and the readout waits, and after the release the readout runs at the air rate of 80 Msps.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     - core clock and its synchronized reset
   * - ``clk_tx``, ``rst_tx_n``
     - in
     - 1
     - sample clock and its synchronized reset
   * - ``rst_tx_pin_n``
     - in
     - 1
     - tx reset pin, gates ``tx_valid``
   * - ``scan_en``
     - in
     - 1
     - test enable of the datapath clock gate
   * - ``ro_valid``, ``ro_tag``
     - in
     - 1, 26
     - a transformed set is waiting, with its ``uls_pkg::set_tag_t``
   * - ``ro_done``
     - out
     - 1
     - pulse, the set has been read and is free
   * - ``rd_en``, ``rd_index``
     - out
     - 1, 10
     - read of time index n of the readout set
   * - ``rd_data``
     - in
     - 32
     - {I[15:0], Q[15:0]} of the read, exactly 4 cycles after ``rd_en``
   * - ``release_valid``, ``release_count``, ``cfo``
     - in
     - 1, 32, 16
     - start of a response, its release count and NCO increment
   * - ``ppdu_abort``
     - in
     - 1
     - pulse, end the response and flush
   * - ``tx_done``, ``tx_late``, ``tx_underrun``, ``tx_aborted``
     - out
     - 1 each
     - outcome pulses, at most one per response
   * - ``first_queued``
     - out
     - 1
     - pulse, the first sample of a response was written into the FIFO
   * - ``perf_slack_cycles``, ``perf_slack_valid``
     - out
     - 16, 1
     - least readout slack of a response, with its pulse
   * - ``tx_i``, ``tx_q``, ``tx_valid``
     - out
     - 12, 12, 1
     - sample port on clk_tx, two's complement
   * - ``tx_sample_count``
     - in
     - 32
     - RF timing unit's sample count, +1 every clk_tx cycle

Every output is driven by a register. ``tx_valid`` is the AND of its register and
``rst_tx_pin_n``, so it falls with the assertion of the tx reset itself.

Readout order
-------------

A set of N points (256 or 1,024) holds one symbol x[n]. For a tag with cyclic prefix ``cp_len``
and read length ``read_len`` the unit reads

   m = (N - cp_len + j) mod N, for j = 0 .. read_len - 1.

For example, an L-STF set (N = 256, ``cp_len`` = 64, ``read_len`` = 320) is read from index 192 to
255 and then from 0 to 255. A read length beyond N + ``cp_len`` simply continues around the set,
which is how the packet extension of the last data symbol is read. ``read_len`` must be at least 1.

After the last read of a set the unit waits for its data, pulses ``ro_done`` four cycles after the
last ``rd_en``, and samples ``ro_valid`` and ``ro_tag`` again no earlier than four cycles after
``ro_done``. The IFFT must present the next set within that time or keep ``ro_valid`` low until it
does. The first sample of a response is the first read after ``release_valid``. The last sample
is the last read of the set whose tag has ``last`` set, and it carries an end marker through the
FIFO.

NCO
---

The carrier offset ``cfo`` is a signed 16-bit phase increment per output sample in units of
2^-20 cycles. One step is 76.3 Hz at 80 Msps, and the range is about ±2.5 MHz. The phase is a
20-bit accumulator that is 0 for the first sample of a response and advances by ``cfo`` after every
sample, the cyclic prefix and all sets included. Sample j of the response is multiplied by
exp(+j 2 pi phi_j) with phi_j = j * cfo * 2^-20, so the sequencer passes the offset that is to be
applied to the transmitted signal.

The phasor is computed in six stages that start at the read itself. It is ready one cycle after
the read data arrive, together with the sample in the rotator's input register, so it adds nothing
to the readout latency. The first stage holds the phase of the sample, and the second folds it into
the first octant. The top three bits give the quadrant and the half of it, and in the upper half
the remaining 17 bits are inverted (which places the angle one step of 2^-20 cycles off, a
negligible error). A 64-entry table gives cos and sin of the octant point in Q1.11 (entry k is
angle 2 pi k / 512, rounded half away from zero, cos 0 = 2048). The remaining 11 bits r are turned
into the angle by r * 1608 / 2^11 in units of 2^-17 rad, where 1608/256 stands for 2 pi. A
first-order correction then gives

   cos' = c - round(delta * s), sin' = s + round(delta * c),

with both products rounded by adding 2^16 and shifting by 17. The result is swapped back for the
upper half of the octant and placed in its quadrant. The phasor is a 13-bit signed value whose
largest error against the exact cos and sin is 5.4e-4 (1.1 LSB), measured by the model over the
whole circle. The generated table ``rtl/gen/uls_output_phasor_rom.sv`` comes from the model
(``PYTHONPATH=model python3 -m uls_model.output --rom rtl/gen/uls_output_phasor_rom.sv``).

Rotation and rounding
---------------------

The rotator first registers the sample (I, Q) as it comes from the IFFT's transport register,
which gives the wire across the die a cycle of its own. From that register and the phasor (C, S)
it forms the four products of I' = C I - S Q and Q' = C Q + S I. We use four multipliers rather
than three with a pre-add (I + Q), because an add ahead of the product does not fit in the cycle
at SS. The products are split on the phasor side into a signed high part and a 7-bit unsigned low
part in the first multiply stage and summed in the second. The 16-bit sample is then scaled by
1/16 and the phasor by 2^-11, so the sum is shifted right by 15 bits, rounded half away from zero
and saturated to [-2048, 2047]. The mapper aims at a time-domain RMS of about 4,096, which gives
an output RMS of about 256, 18 dB below full scale. The model measures 58.7 dB from signal to
rounding and phasor error for Gaussian samples of that RMS.

Latency
-------

The read path keeps the edges below. The SRAM read edge and the two registers after it belong to
the IFFT. From the SRAM read edge to the FIFO write edge the path takes 7 core cycles, which is
exactly the specification's bound, so no further register can be added anywhere between the two.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Cycle
     - Data
     - Phasor
   * - t
     - ``rd_en``, ``rd_index`` registered
     - phase of the sample registered
   * - t + 1
     - SRAM read edge at the end of the cycle
     - octant fold
   * - t + 2
     - read register
     - table, residual
   * - t + 3
     - transport register
     - correction products
   * - t + 4
     - ``rd_data`` valid, taken into the rotator's sample register
     - rounded corrections
   * - t + 5
     - first multiply stage (products)
     - phasor (C, S) valid, corrected and placed in its quadrant
   * - t + 6
     - second multiply stage (sums)
     -
   * - t + 7
     - rounding and saturation
     -
   * - t + 8
     - FIFO write at the end of the cycle
     -

The NCO and rotator registers run on a gated clock (``uls_clock_gate``, test enable on
``scan_en``) that is open while a response is active, while samples are in flight and while the
core reset is asserted. A flush drops the samples in the read pipeline, so the gate closes in
the cycle after ``ppdu_abort``.

Sample FIFO
-----------

The FIFO holds 16 words of 25 bits ({end marker, I, Q}) in flip-flops written on clk_core and read
through a multiplexer on clk_tx, with 5-bit Gray pointers that cross through two-stage
synchronizers. The core issues a read only while the words in the FIFO and in the read pipeline
number fewer than 16. A slot that the tx side frees is seen by the core after at most three core
cycles, refilled nine cycles later, and seen again by the tx side after at most three clk_tx
cycles, so in steady state the tx side sees at least 12 words. That reserve of about 150 ns covers
the switch between sets (about 16 core cycles) and leaves a set some 130 core cycles beyond its
due time before the FIFO runs dry. Eight words would leave a reserve of about four samples, too
little for a set that arrives a little late.

Flush handshake
---------------

The FIFO and the release crossing are flushed whole by a four-phase handshake. The core raises
``flush_request`` and holds its issue counter and the release request at zero.
The tx side answers in ``link_state``, which has three values that differ in one bit from one step
to the next.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - ``link_state``
     - Name
     - tx side
   * - 00
     - reset
     - after ``rst_tx_n``, until a flush request is seen
   * - 01
     - acknowledge
     - request seen, read pointer and response state cleared, ``tx_valid`` low
   * - 11
     - up
     - request withdrawn, responses can be sent

The core side holds the request for at least 64 core cycles (five clk_tx cycles), moves to wait
when it then sees the acknowledgement, withdraws the request, and runs once it sees the link up.
The hold matters after a core reset that falls in the wait state. The tx side can then still show
the acknowledgement of the withdrawn request, and after 64 cycles any such leftover has passed. In the wait state a link that reads anything but acknowledge or
up sends it back to request. While the core runs, a link that is not up means the tx side was reset.
The core starts a flush on its own reset, on ``ppdu_abort``, at the end of every response and when
it finds the link lost. Nothing is written into the FIFO and no release is sent until the
handshake has finished, so after a reset of either side the two pointers, the synchronizers and
the release request all start from zero. A full handshake takes about 110 ns.

No reset clears a FIFO pointer. The core clears its write pointer in the wait state and the tx
side clears its read pointer while it shows the acknowledge. In both cases the other side
reads the pointer but cannot act on it, because the core issues no read outside the running
state and the tx side sends nothing before a release. A write pointer that a reset had set to
zero could reach the tx side ahead of the flush request, which would then send stale words.

Release timer
-------------

The core presents the release count on a bus that it holds while ``release_request`` is high.
The tx side takes the bus when it sees the request in the idle state with the link up. From then
on it compares the release count R with the registered sample count S as the signed 32-bit
difference D = R - S, which works across the wrap of the count and with a release that arrives
late.

* In the first cycle after capture, D ≤ 0 means that the count was already due, and the response
  is dropped as late.
* Later, when D = 0 and the tx side sees at least 4 words in the FIFO, the first sample is loaded
  into the port register at the next clk_tx edge. If D ≤ 0 is reached without those 4 words, the
  response is dropped as late. Four words rather than one make sure that the words behind the first
  are visible on the tx side when they are due.
* Once sending, the tx side loads one word a cycle. A word with the end marker ends the response
  with done. An empty FIFO before that ends it with underrun, and ``tx_valid`` falls.

The first sample appears on the port at a fixed count after R. We call this offset
``PIN_LATENCY``, and it is 2: **the first sample is on tx_i and tx_q with tx_valid high in the clk_tx
cycle in which tx_sample_count carries R + 2, and the RF unit captures both at the edge that ends
that cycle.** The sequencer subtracts ``PIN_LATENCY`` from the release count, so with an
end-of-frame time E, a SIFS of 1,280 samples and a transmit latency L it sends
R = E + 1280 - L - 2 and the first sample appears at E + 1280 - L. For example, E = 0x0001_0000 and
L = 40 give R = 0x0001_04D6, and the first sample is on the port while the count reads 0x0001_04D8.

The release must reach the unit at least 24 samples (300 ns) before R, which allows for a flush
that is still running from the previous response, the crossing and the first four words. The
sequencer sends it within microseconds of the trigger, far ahead of that.

Outcomes
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Report
     - Meaning
   * - ``tx_done``
     - the last sample of the response was sent
   * - ``tx_late``
     - the release count was due on arrival, or was reached before 4 words were queued; nothing
       was sent
   * - ``tx_underrun``
     - the FIFO ran empty in mid-response; the response was cut short and ``tx_valid`` fell
   * - ``tx_aborted``
     - the tx side was reset while a response was active
   * - ``first_queued``
     - the first sample of the response was written into the FIFO
   * - ``perf_slack_valid``
     - with done and underrun, ``perf_slack_cycles`` holds the least readout slack

A set that is not ready when its readout is due leaves the readout waiting while the FIFO drains,
so it becomes an underrun at the latest when the FIFO runs empty. The readout slack of a set is
the time by which its readout started ahead of that point, that is, the words in the FIFO and in
the read pipeline at its first read, times 12.5 core cycles per sample. It is taken over every set
but the first and saturates at 200 cycles (16 words), and it is 0xFFFF for a response of one set.
The figure is the core's view of the FIFO, which lags the tx side by up to three core cycles.

After late, underrun and aborted the unit flushes, stops reading and leaves the remaining sets to
``ppdu_abort``, which the sequencer sends after any of them. ``release_valid`` while a response is
active is ignored.

Resets and aborts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Result
   * - ``rst_tx_n`` alone
     - ``tx_valid`` falls at once. The tx side returns to reset state, the core sees the link lost
       and reports ``tx_aborted`` if a response was active, then flushes once the tx reset ends.
       A response that starts while ``rst_tx_n`` is asserted waits for the tx reset to end, and is
       sent on its count if that is still ahead, else reported late. A response that starts in
       the first 40 ns of the reset, before the core has seen the link lost, is reported
       ``tx_aborted`` instead.
   * - ``rst_core_n`` alone
     - The core side returns to idle and requests a flush. The tx side drops the response when the
       request has passed its synchronizer, within four clk_tx edges of the assertion, and no
       report is made. Up to three samples of the response can leave in that time.
   * - ``ppdu_abort``
     - As a core reset, without the reset itself. Nothing is reported.

A core reset of three core cycles that falls between two clk_tx edges is seen by the tx side only
as the flush request, which the core holds until the tx side has acknowledged. The first
``release_valid`` in the first cycle after either reset ends is accepted and waits for the flush.

Clock-domain crossings
----------------------

Every crossing is one of the following and is bounded by a maximum delay of one core period.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Signal
     - Direction
     - Crossing
   * - ``flush_request``, ``release_request``
     - core to tx
     - two-stage ``uls_sync``
   * - FIFO write pointer (Gray)
     - core to tx
     - two-stage ``uls_sync``
   * - FIFO storage to ``tx_i``, ``tx_q``
     - core to tx
     - read only at words the synchronized write pointer has passed
   * - ``release_hold`` to ``release_value``
     - core to tx
     - held while ``release_request`` is high, taken two or more edges after it rises
   * - ``link_state``, ``end_flag``
     - tx to core
     - two-stage ``uls_sync``
   * - FIFO read pointer (Gray)
     - tx to core
     - two-stage ``uls_sync``
   * - ``end_code``
     - tx to core
     - held while ``end_flag`` is high, read when it rises on the core side

Model and tests
---------------

``model/uls_model/output.py`` is bit-exact with the RTL. ``response_samples`` turns the sets of a
response and its ``cfo`` into the 12-bit stream, ``phasor`` and ``rotate`` give single values, and
``first_sample_count`` gives R + ``PIN_LATENCY``.

The unit testbench (``python3 tests/unit/output/run.py`` from the repository root, Verilator) runs
a stub IFFT read port with the 4-cycle latency, clk_core at 1.0 ns, clk_tx at 12.5 ns and an RF
sample counter. Every sample on the port is checked against the model, as are the first-sample
count (R + 2), the absence of gaps, and each outcome pulse. The model writes the sets and the
expected stream into ``build/output/cases/``. The words include full-scale values and exact
half steps of the output, so that saturation and rounding are both exercised.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What is checked
   * - normal
     - two responses of a legacy set, a 1,024-point set with a 3.2 us guard and a set read past
       its end, ``cfo`` = -12345
   * - normal_phase
     - a short response at another clk_tx phase, ``cfo`` = 2741
   * - wrap
     - release count across the wrap of the sample count, ``cfo`` = 0
   * - short_lead
     - release 16 samples ahead, straight after the end of the previous response
   * - late_arrival
     - release count already passed, no sample sent and no ``perf_slack_valid``, then a response
       on time
   * - late_queue
     - first set ready after the release count, no sample sent and no ``perf_slack_valid``, then
       a response on time
   * - underrun
     - second set late, the 320 samples before the underrun checked, ``tx_valid`` low after it
   * - core_reset, core_reset_phase
     - a 3 ns core reset mid-response at five offsets into a clk_tx cycle and at two clk_tx phases,
       then a release in the first cycle after the reset and a full response
   * - reset_in_flush, reset_in_flush_phase
     - a 3 ns core reset at nine offsets after the core enters the wait state of a flush, then a
       release in the first cycle after the reset and a full response
   * - tx_reset
     - tx reset mid-response at three offsets, ``tx_valid`` falling at once, one ``tx_aborted``,
       then a release in the first cycle after the reset and a full response
   * - abort
     - ``ppdu_abort`` mid-response in the cycle after a read, no report, no edge of the
       datapath clock in the 60 core cycles after it, then a full response

Open items
----------

* The unit maps to about 9,000 ASAP7 cells (Yosys with the RVT typical libraries), against an
  estimate of 5,000. The rotator is about 3,700 of them, the NCO 2,300 and the FIFO 1,900.
* The stub IFFT presents the next set in the cycle after ``ro_done``. The real IFFT's timing is
  covered only by the rule above (``ro_valid`` is sampled four cycles after ``ro_done``).
* The readout slack is a measure of the FIFO reserve, capped at 200 cycles. It says nothing about
  how much earlier a set was ready, because a queued set is not visible on the readout port.
* After a core reset the tx side may send up to three more samples of the void response.
* The reset_in_flush runs exercise a core reset in the wait state of a flush, but with the clocks
  used they do not catch a withdrawn request on the tx side, so the stale acknowledgement that the
  64-cycle hold guards against is argued here and not shown by a test.
* After the clock tree, the layout missed setup at SS by about 60 ps from the IFFT's transport
  register (``u_ifft.rd_data``) into the products (``cos_*_low`` and ``*_high``), a path of about
  30 gate levels plus the wire across the die. The sums had 0 to 17 ps and the rounding about
  60 ps, so neither could lend time. The sample register ahead of the products now takes the wire
  alone and uses the last spare cycle of the readout bound. The layout has not been rerun with it.
* The FIFO storage and the release bus are multi-bit crossings that rely on the maximum-delay
  constraint above. Neither the constraints nor the unit's timing at the SS corner have been run.
