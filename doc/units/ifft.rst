IFFT unit
=========

The IFFT unit (``uls_ifft``) turns each frequency-domain symbol that the mapper writes into its
time-domain samples for the output unit. It holds twelve 256x32 symbol banks, grouped in three
sets of four, one radix-2 butterfly engine and the quarter-wave twiddle table. A set holds one
symbol of 256 or 1,024 points. At any time one set can be filled, one transformed and one read
out, and every set moves on to its next role as soon as its own work ends.

The engine works in place. It runs decimation in frequency on natural-order input, one
butterfly a cycle, with the two reads of one butterfly and the two write-backs of an earlier one
on the four banks of the set. The result stays in the set in bit-reversed order, and the readout
port undoes the reversal, so the output unit asks for time index n directly.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clk_core and its synchronized reset
   * - ``scan_en``
     - in
     - 1
     - test enable of the four clock gates
   * - ``fill_ready``
     - out
     - 1
     - a free set is granted to the mapper
   * - ``fill_we``, ``fill_addr``, ``fill_data``
     - in
     - 4, 4x10, 4x32
     - up to four point writes a cycle, at most one per bank
   * - ``fill_done``, ``fill_tag``
     - in
     - 1, 26
     - pulse, the set is complete, with its ``uls_pkg::set_tag_t``
   * - ``ro_valid``, ``ro_tag``
     - out
     - 1, 26
     - a transformed set is waiting, with its tag
   * - ``ro_done``
     - in
     - 1
     - pulse, the readout is finished and the set is free
   * - ``rd_en``, ``rd_index``
     - in
     - 1, 10
     - read of time index n of the readout set
   * - ``rd_data``
     - out
     - 32
     - {I[15:0], Q[15:0]} of x[n], in the fourth cycle after ``rd_en``
   * - ``twd_req``, ``twd_we``, ``twd_addr``, ``twd_wdata``
     - in
     - 1, 1, 8, 32
     - twiddle table access from the register block
   * - ``twd_ack``, ``twd_rdata``
     - out
     - 1, 32
     - pulse, the access is done, with the entry read
   * - ``ppdu_abort``
     - in
     - 1
     - pulse, every set returns to free
   * - ``perf_transform_cycles``, ``perf_transform_valid``
     - out
     - 16, 1
     - length of each 1,024-point transform

The parameter ``FFT_ENGINES`` selects the number of butterfly engines. Only one engine is built.
Any other value stops elaboration with ``$fatal``. Note that Verilator reports an elaboration
``$fatal`` as a warning when it runs with ``-Wno-fatal``.

Set hand-off
------------

A set is in one of four states: free, filled, busy (under transform) and done (transformed).
Each role takes sets in the order in which they were handed to it, so the fill, the engine and
the readout each keep their own pointer, and every pointer steps through sets 0, 1, 2, 0 and so
on. The rules are:

* ``fill_ready`` is high while the set at the fill pointer is free. Writes go to that set.
  ``fill_done`` marks it filled, stores its tag and moves the fill pointer on.
* The engine starts on the set at its pointer once that set is filled, the engine is idle and
  no twiddle access is waiting. When the last write-back is in the bank registers, the set
  becomes done and the engine pointer moves on.
* ``ro_valid`` is high while the set at the readout pointer is done, and ``ro_tag`` is its tag.
  ``ro_done`` frees the set and moves the readout pointer on.

``fill_done`` and ``ro_done`` are ignored while ``fill_ready`` or ``ro_valid`` is low.
``fill_ready`` and ``ro_valid`` are registered and reflect a ``fill_done`` or ``ro_done`` in the
next cycle, so ``ro_valid`` can stay high across ``ro_done`` when the next set is already
transformed. The engine starts one cycle after ``fill_done`` when it is idle, and ``ro_valid``
rises in the cycle in which the last write-back waits in the bank registers, so the first read
reaches the SRAM after that write.

For example, when HE-SIG-A2 is read out (4,000 cycles), the HE-STF set may already have been
filled during HE-SIG-A1's readout, and its transform starts as soon as the engine has finished
HE-SIG-A2. It does not wait for a common symbol boundary.

Bank mapping and butterfly order
--------------------------------

Point k of a set is stored at address k, in bank {parity(k), k[0]} and row k[9:2]
(``uls_pkg::bank_of`` and ``row_of``). Any four aligned addresses 4m to 4m+3 fall in four
different banks, which is what the fill relies on.

We number the stages v = 0 to 9 as for 1,024 points, and a 256-point transform runs stages 2 to
9. Stage v pairs addresses a and a + h with h = 512 / 2^v. Butterfly j of the stage (j = 0 to
N/2 - 1) takes a as j with a zero inserted at bit position 9 - v. In the last stage (h = 1), bit 0
of j is first inverted when the parity of j[8:1] is 1.

The two reads of a butterfly never share a bank, because a and a + h differ in one bit and so in
parity. For h of 2 or more, both addresses have bit 0 equal to j[0], so butterfly j uses banks
{0, j[0]} and {1, j[0]}. Consecutive butterflies alternate j[0], and every stage has an even
number of butterflies, so the class alternates every cycle from the first stage on. A butterfly
is written back 11 cycles after it is read. The distance is odd, so each write-back lands on the
two banks of the other class from the butterfly being read in that cycle. In stage 0 of 1,024
points, for instance, butterfly 0 reads addresses 0 and 512 in banks 0 and 2, while the write-back
of a butterfly with odd j goes to banks 1 and 3.

In the last stage a butterfly uses banks {P, 0} and {not P, 1} with P = parity(a), and the
reordering makes P alternate from one butterfly to the next, so the same argument holds within
the stage. Any such pair meets one bank of every write-back pair of stage 8, however. The engine
therefore pauses for 11 cycles before stage 9, until the last write-back of stage 8 has been made.
The other stage changes need no pause. Natural order reads the first points of stage v + 1 long
after stage v wrote them.

``model/uls_model/schedule.py`` replays the engine cycle by cycle for both sizes, with the issue
order, pipeline distance and pause of the RTL. It fails on any bank used twice in a cycle and on
any read that is not after the write of the value it needs. Both sizes pass, and with a pause of
10 cycles the check finds a read-after-write fault, which shows that the pause is the least that
works.

Engine pipeline
---------------

Cycle 0 below is the cycle in which the bank registers present the read.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register loaded at the end of the cycle
   * - -3
     - butterfly counter (stage, index) gives the addresses and the twiddle exponent
   * - -2
     - per-bank read requests (hit and row)
   * - -1
     - bank registers (chip enable, address) beside each macro
   * - 0
     - SRAM read edge, and twiddle address register
   * - 1
     - bank read registers, twiddle SRAM read edge
   * - 2
     - operand registers (set and bank select), twiddle read register
   * - 3
     - sum and difference, twiddle (quadrant and exact 1.0)
   * - 4
     - twelve partial products (twiddle split into a signed 5-bit high part and two unsigned
       6-bit parts)
   * - 5
     - complex combine of each part, with the rounding constant in the middle part
   * - 6
     - high and middle parts added
   * - 7
     - low part added
   * - 8
     - shift and saturation, and the per-bank write requests
   * - 9
     - write-back register
   * - 10
     - bank registers (chip enable, write enable, address, data)
   * - 11
     - SRAM write edge

The write-back therefore ends in the bank registers and never drives macro pins from the
engine. The engine takes 4 cycles from start to the first read, issues N/2 butterflies per stage
and pauses 11 cycles before the last stage. Counting the start cycle and the cycle of the last
write, a 1,024-point transform takes 5,146 cycles and a 256-point transform 1,050.
``perf_transform_cycles`` reports this count for every 1,024-point transform, and
``perf_transform_valid`` pulses one cycle after the transform ends.

Gain and rounding
-----------------

The unit computes

   x[n] = g * sum over k of X[k] * exp(+j 2 pi k n / N),

with g = 1/32 for N = 1,024 and g = 1/16 for N = 256. Every stage with even v halves its
results, which gives five halvings for 1,024 points and four for 256. A butterfly on points a and
b with twiddle w gives

* upper = a + b, or (a + b + 1) >> 1 on a halving stage,
* lower = ((a - b) * w + 2^(s-1)) >> s, with s = 15, or s = 16 on a halving stage,

for the real and the imaginary part, where >> is an arithmetic shift (round half up). Each part
then saturates to -32768 .. 32767. The halved sum cannot overflow. I and Q are 16-bit two's
complement, and a word is {I[15:0], Q[15:0]}. Against a floating-point IFFT with the same gain,
random points of either size give an RMS error of 1.6 to 1.9 LSB, and the round-half-up bias adds
about +0.4 to +0.5 LSB to the mean.

Twiddle table
-------------

The table is its own 256x32 SRAM (``u_twiddle``). Entry k holds cos in bits 31:16 and sin in bits
15:0 of the angle 2 pi k / 1024, in Q1.15:

   C[k] = min(32767, floor(32768 cos(2 pi k / 1024) + 0.5)),
   S[k] = floor(32768 sin(2 pi k / 1024) + 0.5).

Entry 0 is therefore 0x7FFF0000. The engine never uses it. Butterfly j of stage v needs
W = exp(+j 2 pi e / 1024) with e = (j mod h) * 2^v, so e is 0 to 511. The unit derives W as a
17-bit value from entry e[7:0]:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Exponent
     - Re(W)
     - Im(W)
   * - e[7:0] = 0, e[8] = 0
     - 32768 (exactly 1.0)
     - 0
   * - e[7:0] = 0, e[8] = 1
     - 0
     - 32768
   * - e[8] = 0
     - C[e[7:0]]
     - S[e[7:0]]
   * - e[8] = 1
     - -S[e[7:0]]
     - C[e[7:0]]

Software writes the 256 entries at boot through the register block's twiddle window. The model
(``uls_model.fft.twiddle_table``) gives the values.

Twiddle window and the engine
-----------------------------

The engine reads the table in every cycle of a transform, so a window access waits while the
engine is busy. The request is held. When the engine is idle, the access takes the table port
for one cycle, and ``twd_ack`` follows three cycles later with the entry in ``twd_rdata``. After a
write, ``twd_rdata`` keeps its previous value. While an access waits or is under way, no transform
starts. An access therefore waits at most one transform (5,146 cycles) plus a few cycles, and a
transform never sees a table that changes while it runs. Consecutive transforms can see
different tables if software rewrites the table while symbols are being sent.

Readout port
------------

A read with ``rd_en`` and ``rd_index`` = n in cycle t returns x[n] in ``rd_data`` in cycle t + 4.
The bank register is loaded at the end of cycle t, the SRAM reads at the edge that starts cycle
t + 2, and the data passes the bank read register and the transport register. ``rd_data`` holds
its value between reads. The address read is the bit reversal of n over 10 bits for 1,024 points
and over 8 bits for 256 points, as the tag of the readout set says. A read while ``ro_valid`` is
low does nothing, and a read in the same cycle as ``ro_done`` is still made.

Clock gating
------------

Every set has one clock gate (``uls_clock_gate``, test enable on ``scan_en``). The four macros
of the set and their bank registers hang on the gated clock. The enable is high in a cycle when
the set gets a fill write, an engine access or a read, in the two cycles after that, and while
``rst_n`` is low. The two extra cycles let the bank registers clear their chip enable and the
read register take its data. A bank register raises its macro's chip enable only in the cycle
after a request to that bank, so a bank of an open set that has no access of its own is not
read. A set that waits for the engine or for its readout thus gets no
clock edges. The twiddle table has a gate of its own, open while the engine is busy, around a
window access and in reset.

Resets and aborts
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Result
   * - ``rst_n`` low
     - Every set is free and every pointer is 0, the engine is idle and a waiting window access
       is dropped (the register block answers it). ``fill_ready``, ``ro_valid`` and ``twd_ack``
       are gated by ``rst_n`` and fall as soon as it asserts. The SRAMs keep their contents, so
       the twiddle table survives a core reset.
   * - ``ppdu_abort``
     - Every set is free and every pointer is 0. The engine stops and drops its pending
       write-backs. A waiting window access is kept.

Set hand-off schedule
---------------------

``model/uls_model/schedule.py`` also checks that the sets keep up with the air interface. It
runs the three sets through the field sequence of every HE and EHT TB PPDU: L-STF, L-LTF, L-SIG,
RL-SIG, two HE-SIG-A or two U-SIG symbols, the STF, 1, 2, 4, 6 or 8 LTFs of each type with the GI
that the trigger's GI And LTF Type field pairs with it (1x and 2x with 1.6 us, 4x with 3.2 us,
IEEE Std 802.11ax-2021, 9.3.1.22.1), and six data symbols with 0.8, 1.6 or 3.2 us GI. The lengths
are those of IEEE Std 802.11ax-2021, Table 27-12 (8 us for L-STF, L-LTF and the STF of a TB PPDU,
4 us for each SIG symbol, LTF symbols of 3.2, 6.4 and 12.8 us plus GI, data symbols of 12.8 us
plus GI). The EHT-STF of an EHT TB PPDU is taken as 8 us as well.

The check uses the transform times of the engine schedule and assumes these fill times: 120
cycles for a 256-point field, 260 for a 1,024-point STF or LTF and 1,300 for a data symbol. It
starts the first readout as soon as its set is ready, which is the worst case, and then reads
the fields back to back. A field's fill starts when the previous fill is done and the set of the
field three places back has been read. Its transform starts when the fill is done and the engine
is free. The slack of a field is the time from its set being ready to its readout being due, and
the script prints the least slack and fails if it is negative.

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Run
     - Least slack
   * - ``schedule.py``
     - 2,102 cycles, at the first data symbol after eight 1x HE-LTFs, 0.8 us GI (pass)
   * - ``schedule.py --lockstep`` (all sets change roles at readout boundaries)
     - -2,784 cycles (fail)
   * - ``schedule.py --transform-cycles 6000``
     - -5,882 cycles (fail)

The two failing runs show that the check catches a rotation in lock-step and an engine that is
too slow.

Model and tests
---------------

``model/uls_model/fft.py`` is bit-exact with the RTL. It gives the twiddle table, the issue order
of the butterflies, the butterfly arithmetic, the contents of a set after the transform and the
words of the readout port.

The unit testbench (``tests/unit/ifft``) runs in Verilator in a few seconds:

   python3 tests/unit/ifft/run_ifft.py

The script writes the twiddle table, eight random sets (256 and 1,024 points, from a peak of 300
up to full scale, so that saturation is exercised) and their expected words from the model into
``build/ifft/cases``. The testbench then

* loads the table through the window and reads entries back,
* fills sets in random group order with the four ports shuffled and with pauses, runs every
  transform, and reads every word back in random order, compared with the model,
* lets all three sets fill while the readout stalls, so that fill waits for a free set,
* makes a window access during a transform and checks that it waits for the engine, and a
  window read in the cycle in which a set is handed to the idle engine, and checks that no
  transform starts from the cycle after a request until its ``twd_ack``,
* sends ``ro_done`` with ``ro_valid`` low and ``fill_done`` with ``fill_ready`` low, and checks
  that both are ignored,
* checks the transform length of every transform against the model (5,146 and 1,050 cycles),
* checks that ``rd_data`` changes only in the cycle in which a read is due,
* checks that no bank gets two requests in a cycle, that a bank's chip enable follows a request
  to that bank by one cycle and is low otherwise, that a set gets no clock edge after two idle
  cycles and that the gates are open in reset,
* aborts a transform, and resets the unit during a transform, and then runs a set through.

It ends with ``BENCH PASS``. The script also checks that ``FFT_ENGINES`` = 2 stops
elaboration in Verilator and in Yosys, and that the schedule check passes as built and fails on
a lock-step rotation. The testbench changes inputs 100 ps after the clock edge, because inputs
that a testbench process changes on the edge itself can race the gated flops in Verilator.

Open items
----------

* ``FFT_ENGINES`` = 2 (a second engine as the second half of a radix-2 squared pair) is not
  built.
* A generic Yosys synthesis of the unit gives about 17,400 cells against the 9,000 of the plan.
  The four 17x17 twiddle products take about half of it. A three-multiplier complex product
  would save roughly a quarter of that part, and the flow's own synthesis figure is still to
  come.
* The whole design, placed at SS before timing repair, missed by 134 ps on the 17x9 partial
  products and by 100 ps on the complex combine. We split the twiddle into three parts, added a
  multiply stage and a write-back register (distance 11, 4 more cycles per transform), and gave
  the product terms of ``ri`` and ``ir`` their own copy of the differences to halve the fanout.
  The butterfly alone, synthesized with the flow's settings and placed at SS without repair,
  now has its worst stage (the partial products) at +65 ps against -75 ps before, and every
  later stage at +179 ps or more. The whole design has not been rerun, and the same stage was
  some 60 ps worse there than alone, so the partial products may still fall short of a 50 ps
  margin.
* The readout and fill request paths start at another unit's registers and fan out to all
  twelve bank registers.
* The fill times in the schedule check are assumptions, not measured on the mapper, and the
  EHT-STF length has not been checked against the EHT amendment's text.
* A table that is never loaded gives undefined twiddles. Nothing checks that software has
  loaded all 256 entries.
