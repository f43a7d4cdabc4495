Sequencer
=========

The sequencer (``uls_sequencer``, clk_core) turns one accepted trigger into the symbol jobs of
one TB PPDU. It latches the parser's ``trig_info``, starts ``uls_ppdu_params``, and once the
parameters are done it sends the release count to the output unit, asks the MAC for the PSDU and
runs the descriptor program of the trigger's variant from the 128x64 descriptor table
(``u_desc_table``). Every symbol leaves as one ``uls_pkg::job_t`` to the mapper, and the SIG
symbols also leave as coded bits through the signal encoder (see the Signal encoder
specification). The output unit reports how the response ended, and the sequencer turns that
into a status code for the MAC and an event for the registers.

A descriptor names a field and selectors only. Guard interval, LTF type, LTF count, N_SYM and
the packet extension come from the PPDU parameters of the trigger at hand, so two consecutive
triggers that differ in any of them run the same program and the table is never reloaded
inside SIFS.

Normal operation
----------------

A response goes through these states:

========== ==============================================================================
State      Work
========== ==============================================================================
IDLE       waits for ``trig_valid`` with ``cfg_enable`` set
PARAMS     ``uls_ppdu_params`` works on the latched trigger
FETCH      the descriptor at the program pointer is read from the table
WAIT_READ  the table read is under way
DECODE     the descriptor is registered
PREPARE    cyclic prefix, base length, packet extension and symbol count are worked out
LENGTH     readout lengths are added up and the first job of the descriptor is loaded
SIG        a SIG job waits for the signal encoder to be free and requests its symbol
EMIT       ``job_valid`` is high until the mapper takes the job
WAIT_TX    the last job has left, the sequencer waits for the output unit's outcome
========== ==============================================================================

A response takes its whole configuration in the cycle in which the trigger is accepted, which
is also the cycle that judges ``cfg_enable``. In that cycle the sequencer copies
``cfg_sifs_samples``, ``cfg_tx_latency``, ``cfg_bss_color``, ``cfg_scrambler_seed`` and
``cfg_tx_gain``, and the program pointer starts at ``cfg_eht_base`` for an EHT trigger and at
``cfg_he_base`` otherwise. ``uls_ppdu_params`` takes the held seed and gain with
``params_start`` one cycle later. The response uses these values to its end, so a register
write, clearing CTRL bit 0 or a cfg reset acts on later triggers only. A trigger that meets a
cfg reset is either answered disabled (0x06), when the reset reached ``cfg_enable`` first, or
answered exactly as the configuration at acceptance gives it. ``cfg_aid`` is used only while
the parser reads the trigger.

When ``uls_ppdu_params`` reports ``done`` with ``supported``, one cycle carries
``ppdu_start``, ``release_valid`` with ``release_count`` and ``cfo``, the update of
``status_tx_power``, and the rise of ``payload_open``. The PSDU request
(``psdu_req_valid`` with ``psdu_req_bytes = ppdu.psdu_bytes``) follows as soon as
``psdu_req_busy`` is low. It waits while the MAC interface still carries an earlier request to the
MAC or waits for the head of that request's PSDU to reach the parser.

Each descriptor takes five cycles from FETCH to its first job (six for a SIG field), and further
symbols of the same descriptor follow in the cycle after each handshake. A 1,024-point symbol
lasts at least 13,600 cycles, so the sequencer never limits the mapper. The first job of a
response carries ``first`` and the last symbol of the descriptor marked last carries ``last``.
``job_index`` counts the symbols of one descriptor from 0.

The outputs ``ppdu`` come straight from ``uls_ppdu_params``, which holds them from ``done``
until its next ``start``. The sequencer starts it only from IDLE, so ``ppdu`` is static from
``ppdu_start`` to the end of the response.

Descriptor format
-----------------

A descriptor is one 64-bit word of the table. Bits 63:26 are reserved and written as zero.

======= ============= =====================================================================
Bits    Name          Meaning
======= ============= =====================================================================
3:0     field         ``uls_pkg::field_t`` code of the field: 0 L-STF, 1 L-LTF, 2 L-SIG,
                      3 RL-SIG, 4 HE-SIG-A, 5 U-SIG, 6 STF (HE-STF or EHT-STF),
                      7 LTF (HE-LTF or EHT-LTF), 8 Data
5:4     count         0 one symbol, 1 two symbols (the SIG count), 2 ``ppdu.n_ltf``,
                      3 ``ppdu.n_sym``
6       fft1024       1,024-point transform, else 256
8:7     cp            0 none, 1 64 samples (0.8 us), 2 128 samples (1.6 us), 3 from GI
10:9    length        0 N + CP, 1 from LTF type + CP, 2 the fixed length, 3 reserved
23:11   fixed_length  readout length in samples for length selector 2
24      pe            the last symbol of this descriptor is extended by the packet extension
25      last          last descriptor of the program
======= ============= =====================================================================

The selectors resolve as follows (samples at 80 Msps):

* GI: ``ppdu.gi`` 0, 1 and 2 give 64, 128 and 256 samples (0.8, 1.6 and 3.2 us); 3 is taken
  as 256.
* LTF type: ``ppdu.ltf_type`` 0, 1 and 2 (1x, 2x, 4x) give N/4, N/2 and N samples before the
  prefix is added.
* Packet extension: ``ppdu.pe_symbols`` in units of 4 us, that is 320 samples each.
* A count of zero is taken as one, so that a program always ends on a job that carries
  ``last``.

For example, a 2x HE-LTF with a 1.6 us GI reads out 128 + 512 = 640 samples, and the last data
symbol of a PPDU with a 3.2 us GI and 8 us of packet extension reads 256 + 1,024 + 640 = 1,920
samples.

A descriptor with a field code above 8 or length selector 3 ends the response as a program
error (see below). A program without a last descriptor is not detected and runs on through
the table. A well-formed program ends with a last descriptor, has exactly one Data descriptor,
with count ``n_sym``, and reads out, ahead of every 1,024-point symbol, at least 516 samples in
the two symbols before it. Any other program is forbidden.

The fill of a 1,024-point set can start only when the set of the symbol three places back has
been read out, so the two symbols in between must cover the fill, the transform and the two
hand-offs. For a data symbol the set hand-off check assumes a fill of 1,300 core cycles, a
transform of 5,146 and two hand-offs of 2 (IFFT specification, section Set hand-off schedule),
6,450 core cycles in all, which is 516 samples. For example, 1x LTFs without a guard interval
read out 256 samples (3,200 core cycles) each. Two of them leave 512 samples ahead of the next
symbol, and the check finds that symbol's set 50 core cycles late. The default programs read at
least 640 samples ahead of every 1,024-point symbol (the two SIG symbols ahead of the STF). A
program
without a Data descriptor, or with a Data count below ``n_sym``, requests the PSDU but ends done
without a drain, so PSDU words stay in the MAC stream and the stream stops.

Default programs
----------------

``model/uls_model/program.py`` encodes the programs that firmware loads, the HE TB PPDU at
entry 0 and the EHT TB PPDU at entry 16 (IEEE Std 802.11ax-2021, 27.3.4, and IEEE P802.11be,
36.3.4, for the field order). The legacy fields and the SIG fields use the 256-point transform
at 80 MHz.

===== ============ ====== ====== ==================== ======================
Entry Field        FFT    CP     Length               Count
===== ============ ====== ====== ==================== ======================
0     L-STF        256    none   fixed 640            one
1     L-LTF        256    128    fixed 640            one
2     L-SIG        256    64     N + CP (320)         one
3     RL-SIG       256    64     N + CP (320)         one
4     HE-SIG-A     256    64     N + CP (320)         two
5     HE-STF       1,024  none   fixed 640            one
6     HE-LTF       1,024  GI     LTF type + CP        ``n_ltf``
7     Data         1,024  GI     N + CP, PE on last   ``n_sym``, last
===== ============ ====== ====== ==================== ======================

The EHT program (entries 16 to 23) is the same with U-SIG (field 5) in place of HE-SIG-A, and
the STF and LTF entries describe the EHT-STF and EHT-LTF.

Release count and TX power
--------------------------

The release count is ``eof_time + cfg_sifs_samples - cfg_tx_latency - PIN_LATENCY``, with the
two register values that the response took, modulo 2^32. ``PIN_LATENCY`` (2 clk_tx cycles, a
constant of ``uls_sequencer``) is the block's fixed latency from ``tx_sample_count`` to ``tx_i``
and ``tx_q`` stated in the Output unit specification, which puts the first sample on the port at
count release + 2. For example,
an end-of-frame time of 0xFFFF_FC18 with 1,280 SIFS samples and a transmit latency of 100 gives
0x0000_00B2, and the first sample leaves at count 0x0000_00B4.

``status_tx_power`` is the transmit power of the pathloss estimate of IEEE Std 802.11ax-2021,
27.3.14.2, in dBm as a signed byte: (AP TX Power - 20) - RSSI + (UL Target RSSI - 110), where
the two trigger subfields are coded as IEEE Std 802.11ax-2021, 9.3.1.22 gives them (AP TX Power
0 to 60 for -20 to 40 dBm, UL Target RSSI 0 to 90 for -110 to -20 dBm) and the RSSI is the RX
vector's. The result saturates at -128 and 126. A target of 127 asks for maximum power and
reads back as 127. Reserved codes of either subfield are used as they are.

Outcomes
--------

=========================================== ========== =========== ======= ================
Case                                        Status     ppdu_abort  Drain   Event
=========================================== ========== =========== ======= ================
``tx_done`` from the output unit            0x00       no          no      evt_response
``tx_late``                                 0x01       yes         yes     evt_late
``tx_underrun``                             0x02       yes         yes     evt_underrun
``tx_aborted`` (clk_tx reset)               0x03       yes         yes     evt_abort
``mac_flush`` from FETCH to WAIT_TX         0x04       yes         no      evt_abort
``mac_flush`` while the parameters run      0x04       no          no      evt_abort
verdict in the cycle of ``mac_flush``       none       no          no      none
second trigger during a response            0x05       no          no      evt_trigger
trigger while ``cfg_enable`` is low         0x06       no          no      evt_trigger
invalid descriptor                          0x07       yes         yes     evt_abort
unsupported trigger                         0x10 + r   no          no      evt_unsupported
rejected trigger, parser reason r           0x20 + r   no          no      evt_reject
=========================================== ========== =========== ======= ================

``evt_trigger`` pulses for every ``trig_valid``, whether the trigger is answered or not,
unless a flush drops it (below). An unsupported trigger carries the reason code of
``uls_ppdu_params`` in the low nibble. A second trigger or a reject during a response does not
disturb it. When two outcomes meet in one cycle, ``mac_flush`` wins over ``tx_aborted``, then
``tx_underrun``, ``tx_late`` and ``tx_done``.

``mac_flush`` ends a response in every state from PARAMS to WAIT_TX. A verdict
(``trig_valid`` or ``trig_reject``) in the same cycle as ``mac_flush`` is dropped with no status
and no event, as the parser drops a verdict that it is still forming. A trigger is therefore
never accepted in the cycle of a flush, and the flushed status is the last status that the
sequencer raises during the flush. The MAC interface holds that status over the flush and
delivers it afterwards (see the MAC interface specification), and a status queued behind it
would take its place.

After an outcome the sequencer is back in IDLE in the next cycle and answers the next trigger. The
drain request (``drain_req``) is a one-cycle pulse in the cycle in which ``payload_open`` falls.
It is sent only if the PSDU request has left, so the parser discards the PSDU packet that is
arriving or still to come. A trigger that follows a drained response waits in the MAC stream
behind that PSDU and is parsed once the drain has reached its ``tlast``, because the MAC sends the
PSDU as the first packet that it starts after taking the request. A MAC flush means that the MAC
half was reset and that no PSDU will come, so no drain is requested and the parser starts again
from a packet head. If the MAC still sends the rest of a PSDU that the reset cut, the parser takes
it as a new packet and rejects it at its ``tlast``, usually as malformed (0x22), after the flushed
status. A core reset returns the sequencer to IDLE without a status, drops statuses still queued,
and leaves the descriptor table with its contents.

The status to the MAC interface leaves through a four-entry queue as one-cycle
``status_valid`` pulses at least 16 cycles apart, which leaves the MAC interface's handshake
into clk_mac time to finish. The response outcome is queued ahead of a trigger status of the
same cycle. A status that finds the queue full is lost, while its event is still counted.
This can only happen with a burst of more than four rejected triggers within 64 cycles.

Descriptor table window
-----------------------

``uls_regs`` reaches the table through ``desc_req`` (one core cycle, with ``desc_we``,
``desc_addr`` and ``desc_wdata``), and the sequencer answers with ``desc_ack`` and
``desc_rdata``. The sequencer owns the table in its FETCH cycle and the window takes any other
cycle. FETCH never lasts two cycles in a row, so a window access waits at most one cycle, and
``desc_ack`` follows ``desc_req`` within five cycles. For a read, ``desc_rdata`` holds the
entry. For a write it holds the old word of the entry and can be ignored.

A window write to an entry of the program that is running takes effect in this response if the
sequencer has not yet fetched that entry, and in the next response otherwise. Firmware should
change programs only while no trigger is expected. The table wrapper registers its address,
data and enables, and the read data lands in a register, so no path runs from a shared
pipeline to the macro pins.

Turnaround figure
-----------------

A counter starts at 1 on ``trig_last_word`` while the sequencer is in IDLE and stops on
``first_queued``, which gives ``perf_turnaround_cycles`` with ``perf_turnaround_valid`` one
cycle later. The count is the number of core cycles from the trigger's last word to the first
queued sample (the bench figure ``turnaround_cycles``). It saturates at 65,535 and is dropped
if the trigger is rejected or the response ends early. A response that starts while
``rst_tx_n`` is asserted queues no sample until the tx reset has ended and the output unit's
flush is over, so its figure then includes that wait.

Verification
------------

``model/uls_model/sequencer.py`` gives the release count, the TX power byte, the status codes,
the outcome table above, what becomes of a parser verdict, and the exact job list of a response
for a table, a base and the PPDU parameters.
``model/uls_model/program.py`` encodes the descriptors. The unit test
``python3 tests/unit/control/run.py`` builds a Verilator testbench with a stand-in for
``uls_ppdu_params`` (simple rules that the test repeats in Python) and plays five scenarios.

============ ======================================================================
Scenario     What it checks against the model
============ ======================================================================
variants     HE then EHT triggers with different GI, LTF type and counts (a zero
             N_SYM among them), every job and SIG symbol, release count across
             the sample-count wrap, TX power saturation and maximum power, a
             PSDU request held while the MAC interface is busy
outcomes     reject, disabled, unsupported, busy trigger and reject during a
             response, late, underrun, clk_tx abort, MAC flush after release and
             during the parameter wait, a flush in the cycle of a verdict (a trigger
             in IDLE, and a reject and a busy trigger during a response), invalid
             descriptor, then a normal response
window       table reads and writes that collide with program fetches, read-back,
             a core reset in mid-response, a window read in the cycle after
             reset, and a trigger answered afterwards
late_config  BSS_COLOR writes and cfg resets between the two SIG jobs of HE and EHT
             responses, SIFS_SAMPLES, TX_LATENCY, HE_BASE and CTRL written while
             the parameters run, and a cfg reset while an EHT trigger's parameters
             run; each response must use the values of its start
accept_reset a cfg reset on the edge that ends the cycle in which an HE and then an
             EHT trigger is accepted, with SIFS_SAMPLES, TX_LATENCY, BSS_COLOR,
             SCRAMBLER_SEED and TX_GAIN away from their reset values; each
             response must keep the configuration in force at acceptance
============ ======================================================================

Every run checks the status sequence, events, aborts, drains, releases, requests, the
scrambler seed and power scale of each PPDU, and the turnaround figure against a counter of
the testbench. Jobs of a response that an outcome cuts
short must be a strict prefix of the model's list. A SIG symbol that differs from the model's is
decoded on its own (de-interleaver, BCC, CRC over bits 0 to 41, tail and colour), so a field
coded from two colours fails its CRC. The same script then runs the signal encoder alone
(Signal encoder specification, section Model and checks).

Open items
----------

* The testbench uses a stand-in for ``uls_ppdu_params``. The encodings of ``ppdu.gi``
  (0.8, 1.6, 3.2 us as 0, 1, 2), ``ppdu.ltf_type`` (1x, 2x, 4x as 0, 1, 2) and
  ``ppdu.pe_symbols`` (units of 4 us) are assumed here and must match the PPDU parameter
  specification.
* The 16-cycle status spacing assumes that the MAC interface's status handshake completes
  within 16 core cycles. A ready or busy signal from the MAC interface would remove the
  assumption.
* A program without a last descriptor is not detected.
* The engine transforms one set at a time, so 1,024-point symbols shorter than one transform
  (5,146 core cycles, 412 samples) lose slack one after another. The set hand-off check covers
  the runs of the default programs, up to eight 1x LTFs of 384 samples with a 1.6 us guard
  interval. A program with longer runs of short symbols can underrun although it meets the
  516-sample rule, for example six LTFs of 320 samples.
