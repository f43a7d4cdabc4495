LDPC encoder
============

``uls_ldpc_encoder`` turns the PSDU into the coded bits of the Data field. It prepends the 16-bit
SERVICE field, appends the pre-FEC pad, scrambles the result, encodes it with one of the 802.11
QC-LDPC codes, removes the shortened bits, punctures or repeats as the PPDU parameters say, and
fills the last symbol with post-FEC padding. The mapper takes the bits ``n_bpscs`` at a time.

Every per-PPDU number (code, codeword count, shortening, puncturing, repetition, N_SYM) comes from
``ppdu`` (see the PPDU parameter calculator). The encoder does no arithmetic of its own beyond
counting.

Ports
-----

============== ===== ====== ==================================================================
Port           Dir   Width  Meaning
============== ===== ====== ==================================================================
clk, rst_n     in    1      clk_core and its synchronized reset
ppdu           in    246    ``uls_pkg::ppdu_t``, static from ``ppdu_start`` to the end
ppdu_start     in    1      pulse, clears the PPDU state and loads the scrambler seed
ppdu_abort     in    1      pulse, returns to idle and stops taking payload
psdu_data      in    64     PSDU word, byte 0 in bits 7:0
psdu_keep      in    8      not used, the byte count is ``ppdu.psdu_bytes``
psdu_last      in    1      not used, for the same reason
psdu_valid     in    1
psdu_ready     out   1      registered, high only while PSDU words are still owed
cb_valid       out   1      registered
cb_ready       in    1
cb_bits        out   12     ``n_bpscs`` coded bits, first bit in bit 0, higher bits zero
============== ===== ====== ==================================================================

The encoder accepts exactly ``ceil(psdu_bytes / 8)`` words after ``ppdu_start``. Bytes beyond
``psdu_bytes`` in the last word are ignored. It hands out exactly ``n_sym`` x N_SD transfers and then
stays quiet until the next ``ppdu_start``.

Bit stream
----------

The stream is the SERVICE field (16 zero bits), the PSDU bytes with the least significant bit
first, and zeros up to ``n_pld`` bits. Internally the PSDU is shifted by two bytes so that every
stream word is a full 64 bits, which lets the scrambler advance by a constant 64 steps a word.

The scrambler is the one of IEEE Std 802.11-2020, 17.3.5.5, with the generator x^7 + x^4 + 1 for HE
and x^11 + x^9 + 1 for EHT (IEEE P802.11be, 36.3.13.2). Each output bit is the feedback
x7 xor x4 (x11 xor x9), which is then shifted into x1. The initial state is ``ppdu.scrambler_seed``
with x1 in bit 0. With seed 0x7F (HE) the sequence begins 0000 1110 1111 0010, as in the
standard. The SERVICE field is scrambled like the rest, so its first 7 (11) bits on air carry the
state.

Codewords
---------

The stream is cut into ``n_cw`` codewords. Codeword i takes K - s_i stream bits followed by s_i
zeros, where K is the number of information bits of the code and s_i its shortening
(``shrt_base``, plus one for the first ``shrt_extra`` codewords). The information part is split into
Z-bit sub-blocks (Z = 27, 54 or 81), each of which is written to a slot of a 24-slot store and
rotated into the parity accumulators.

The sub-blocks are cut from a 145-bit gather register. A scrambled stream word always enters at
the top, and the rest of the register moves down by 64 bits, so the register never shifts by a
variable amount. A window offset (145 minus the number of unread bits) points at the oldest
unread bit, and one 81-bit selector at that offset gives the sub-block. Taking a sub-block only
advances the offset. A word is accepted when at most 81 unread bits would remain, so the bits
that drop out at the bottom have always been used. For example, with Z = 81 and 100 unread bits
the offset is 45, the sub-block is bits 45 to 125, and the offset then moves to 126.

The prototype matrices are IEEE Std 802.11-2020, 19.3.11.7.2 and Annex F (Tables F-1 to F-3),
typed into ``model/uls_model/ldpc_codes.py``. ``model/gen_ldpc_table.py`` turns them into
``rtl/gen/uls_ldpc_table.sv``, a list of the non-empty entries of the information columns in
column order, each with its row and shift. The list has 61 to 79 entries a code.

An entry with shift k adds the sub-block rotated so that bit r of the result is bit (r + k) mod Z
of the sub-block. We process one entry a cycle. The rotator output is registered before the
accumulators, so the accumulator's short and long paths both start at flip-flops of the same
leaf. Each of the twelve row accumulators has its own enable (the entry's row), so an entry
updates one row with a plain XOR and no row is read through a multiplexer on the way in. The
parity recursion below reads the rows one at a time through a single 12-to-1 selector. After the last entry, the parity blocks follow from the dual-diagonal structure of the
parity columns:

* p0 is the sum of all row sums (a separate accumulator collects it on the way),
* p1 is row sum 0 plus p0 rotated by one,
* p(i+1) is p(i) plus row sum i, plus p0 for the one middle row whose parity column entry is 0.

One parity block is written a cycle, so a codeword takes its entry count plus m_b + 2 cycles
(at most about 90 cycles).

The output reads the store in transmit order: the K - s_i data bits, the parity bits minus the
last p_i punctured ones, then r_i repeated bits, taken from the first data bit on and continuing
cyclically through data and parity, as 19.3.11.7.5 defines. After the last codeword, zero blocks
are sent until N_SYM symbols of N_CBPS bits are complete. The standard leaves the values of the
post-FEC padding bits to us, and we send zeros.

The next codeword is written into the slots that the output has already passed, so a single store
is enough. When the current codeword has repetition, the next one waits until it has been sent
completely, because repetition reads the first slots again.

Throughput
----------

The encoder writes a codeword well ahead of the output in every case, so the output runs at one
transfer a cycle. The unit testbench measures the longest symbol with the mapper always ready:

=============================================== ========= ===========
Case                                            Measured  Budget
=============================================== ========= ===========
RU996, EHT-MCS 13 (4096-QAM, 5/6), 11,760 bits  1,081     about 1,300
=============================================== ========= ===========

A transfer costs one cycle, so the figure is essentially 980 tones plus the short gaps where a
codeword or a parity block ends inside an output word.

Area
----

Yosys ``synth`` on the flattened unit (scrambler and table included) gives 20,327 generic cells,
4,179 of them flip-flops. Each combinational cell is counted against the register group whose
input cone holds it, or as shared where several cones meet (the gather window feeds both the
store and the block register, so it is counted as shared). The previous structure, with the
gather shifted by variable amounts on both sides and the accumulators written through a
read-modify-write multiplexer, is given for comparison.

=================================== ========== ============= ==============
Group                               Flip-flops Logic         Previous logic
=================================== ========== ============= ==============
Codeword store, write enables       1,944      195           196
Store read (24 to 1) and mask       81         3,166         3,192
Row accumulators                    972        1,011         2,957
Rotator                             81         1,763         1,729
Parity recursion (12-to-1 row read) 162        1,688         2,198
Gather register and window          242        56            2,426
Output gearbox                      122        1,271         1,269
Prototype table                     13         1,547         1,758
Counters, input queue, control      562        1,612         1,610
Shared between groups                          3,839         2,558
Total                               4,179      16,148        19,893
=================================== ========== ============= ==============

The previous structure had 4,495 flip-flops (the accumulator array was mapped as 16 rows) and
24,388 cells in all.

The store and its read port are about 5,300 cells on their own, and they cannot shrink while a
codeword with repetition must be read twice. A rework that shifted the accumulator bank down
during the parity phase, to drop the 12-to-1 row read, came out 1,200 cells larger, because every
accumulator bit then needs a multiplexer in front of its XOR.

Model and self-check
--------------------

``model/uls_model/ldpc.py`` is bit-exact with the RTL (``coded_bits`` gives every coded bit of a
PPDU). Its self-check encodes random words with all twelve codes by the same recursion as the RTL
and tests H c = 0 against parity-check matrices built straight from the prototypes::

    cd model && python3 -m uls_model.ldpc

All twelve codes pass. With ``--corrupt`` the encoder uses entry (0, 0) of each prototype off by
one while the check keeps the true matrix, and every codeword then fails, which shows that the
check does see a wrong entry. A wrong entry in the parity columns would break the recursion
itself and fail the same way.

The transcription was compared with two independent public transcriptions of the tables. They
disagree with each other in a few entries (for example n = 1,296, rate 2/3, row 3, column 10,
where one has 23 and the other and most copies have 22). Our table follows the majority in each
case.

Testbench
---------

``tests/unit/ldpc/run.sh`` runs the self-check, writes the cases from the model into
``build/ldpc/cases`` (or the folder given as its argument) and runs ``tests/unit/ldpc/tb_ldpc.sv`` in Verilator. Every coded bit is
compared with the model for 13 PPDUs. The set covers all three block lengths, heavy puncturing of
one 648-bit codeword, shortening and puncturing split unevenly over 18 codewords, repetition over
one, two, four and 14 codewords, both scramblers and the workload above. Three of the PPDUs run
again with random gaps on both streams, one of them aborted after 40 transfers, and the
PPDU after the abort must be exact. The same testbench checks ``uls_ppdu_params`` on the
parameter cases of the model and on 68 codeword cases worked out from Table 19-16 of IEEE Std
802.11-2020 (PPDU parameter specification, section Model and tests).

Open items
----------

* The unit is about 20,300 generic Yosys cells (4,179 flip-flops), against 11,000 in the plan.
  The table under Area shows where they are. The floor is set by the store, because repetition
  can read a whole 1,944-bit codeword again, and every SRAM of the block is assigned. Closing the
  gap needs either an SRAM for the store or a smaller plan figure. Mapped ASAP7 figures are still
  to come.
* The gather window is an 8-level selector that feeds the store and the block register through
  the shortening mask in one stage. It has not yet been timed at SS.
* ``psdu_keep`` and ``psdu_last`` are not checked. A PSDU packet shorter than ``psdu_bytes``
  stalls the encoder until the sequencer aborts.
* Post-FEC padding is zeros. We found no rule for its values in the sources available to us.
