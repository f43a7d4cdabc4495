PPDU parameter calculator
=========================

``uls_ppdu_params`` works out everything the datapath needs for one HE or EHT TB PPDU in 80 MHz
with one spatial stream. It decodes the trigger in one cycle and then runs a fixed program of 14
serial divisions and multiplications on one shared unit (24 cycles a division, 16 a
multiplication). The sums, differences and compares between the steps are kept out of the
unit's own paths. They sit in registers that follow their inputs every cycle, and the program
waits three cycles after the decode and after every step so that chains of up to three of them
have settled before the next step reads them. A multiplication starts its accumulator at the
last-symbol term, so N_pld and both N_avbits values leave the unit complete. ``done`` follows
``start`` after at most 371 cycles, which the unit testbench measures. The sequencer starts it
on ``trig_valid`` and reads ``ppdu`` long before the data symbols.

Ports
-----

=================== ===== ====== =============================================================
Port                Dir   Width  Meaning
=================== ===== ====== =============================================================
clk, rst_n          in    1      clk_core and its synchronized reset
start               in    1      pulse, captures ``trig`` and both configuration inputs
trig                in    148    ``uls_pkg::trig_info_t``
cfg_scrambler_seed  in    11     initial scrambler state
cfg_tx_gain         in    16     copied to ``ppdu.power_scale`` (Q2.14)
done                out   1      pulse, the outputs below are valid from this cycle on
supported           out   1      0 when the trigger asks for something we do not build
reason              out   4      why not, see below
ppdu                out   246    ``uls_pkg::ppdu_t``, held until the next ``done``
=================== ===== ====== =============================================================

A ``start`` during a calculation restarts it.

Parameters
----------

================ ================================================================================
ppdu_t field     Value
================ ================================================================================
eht              1 for an EHT TB PPDU
ru_index         RU Allocation bits 7:1, 0 to 67 (37 RU26, then RU52, RU106, RU242, RU484, RU996)
ru_size          ``uls_pkg::RU_26`` to ``RU_996``
n_bpscs          1, 2, 4, 6, 8, 10 or 12 bits a subcarrier
rate             0 = 1/2, 1 = 2/3, 2 = 3/4, 3 = 5/6
gi               1 = 1.6 us, 2 = 3.2 us
ltf_type         0 = 1x, 1 = 2x, 2 = 4x
n_ltf            number of HE-LTF or EHT-LTF symbols, 1 to 8
n_sym            number of data symbols
pe_symbols       packet extension in units of 4 us
ldpc_len         0 = 648, 1 = 1,296, 2 = 1,944 bits
n_cw             number of codewords
shrt_base/extra  shortening bits per codeword, plus one for the first ``shrt_extra`` codewords
punc_base/extra  punctured bits, split the same way
rep_base/extra   repeated bits, split the same way
n_pld, n_avbits  payload bits (SERVICE included) and available coded bits
psdu_bytes       bytes the MAC must send
scrambler_seed   initial state, x1 in bit 0
power_scale      ``cfg_tx_gain``
================ ================================================================================

The HE and EHT tables are the same here. MCS 0 to 11 map to BPSK 1/2, QPSK 1/2, QPSK 3/4, 16-QAM
1/2 and 3/4, 64-QAM 2/3, 3/4 and 5/6, 256-QAM 3/4 and 5/6, 1024-QAM 3/4 and 5/6 (IEEE Std
802.11ax-2021, 27.5), and EHT-MCS 12 and 13 to 4096-QAM 3/4 and 5/6 (IEEE P802.11be, 36.5). N_SD is
24, 48, 102, 234, 468 or 980 and N_SD,short 6, 12, 24, 60, 120 or 240 from RU26 to RU996 (IEEE
Std 802.11ax-2021, 27.3.12.2). The GI And LTF Type values 0, 1 and 2 give 1x LTF with 1.6 us,
2x LTF with 1.6 us and 4x LTF with 3.2 us, and the LTF count field gives 1, 2, 4, 6 or 8 symbols.

Length and symbols
------------------

We count time in units of 0.8 us, in which every field of the TB PPDU has a whole length: a 4 us
L-SIG unit is 5, a data symbol 17 plus the GI (18 or 20), an LTF symbol 6, 10 or 20. The time after
the legacy preamble follows from UL Length, which is the L-SIG LENGTH of the response (m = 2, so a
valid value is 1 modulo 3):

* available = ((UL Length + 5) / 3) x 5
* preamble = 25 (RL-SIG, HE-SIG-A or U-SIG, and the 8 us STF of a TB PPDU) + N_LTF x LTF symbol
* N_SYM = floor((available - preamble) / symbol) - PE Disambiguity
* T_PE = floor((available - preamble - N_SYM x symbol) / 5) x 4 us

These are the TB PPDU rules of IEEE Std 802.11ax-2021, 27.3.12 and 27.4.3, and the same for
EHT with U-SIG in place of HE-SIG-A (IEEE P802.11be, 36.3.13). For example UL Length 187 with one
2x LTF and 1.6 us GI gives available 320, preamble 35 and N_SYM 15, with 15 units left over, so
T_PE is 12 us.

LDPC parameters
---------------

The trigger's Pre-FEC Padding Factor a (0 meaning 4) and LDPC Extra Symbol Segment describe the
final last symbol. The initial state is a_init = a and N_SYM,init = N_SYM without the extra
segment. With it, a_init = 4 and N_SYM,init = N_SYM - 1 when a = 1, and a_init = a - 1 otherwise.
Then, with N_CBPS = N_SD x N_BPSCS and N_DBPS = floor(N_CBPS x R):

* N_pld = (N_SYM,init - 1) x N_DBPS + N_DBPS,last,init
* N_avbits,init = (N_SYM,init - 1) x N_CBPS + N_CBPS,last,init
* N_avbits = (N_SYM - 1) x N_CBPS + N_CBPS,last

where the last-symbol values are a x N_CBPS,short (a x N_DBPS,short) for a below 4 and the full
symbol otherwise. N_CW and L_LDPC follow Table 19-16 of IEEE Std 802.11-2020 from N_avbits,init.
The comparisons of that table use N_avbits,init - N_pld against 912, 1,464 and 2,916 times
(1 - R), which are whole numbers for every rate. Then

* N_shrt = max(0, N_CW x K - N_pld)
* N_punc = max(0, N_CW x L - N_avbits - N_shrt)
* N_rep = max(0, N_avbits - N_CW x (L - K) - N_pld)

each spread over the codewords as 19.3.11.7.5 says, the remainder going to the first ones. The
extra segment was decided by the access point, so we do not evaluate the puncturing limits of
19.3.11.7.5 (d) and only the final N_avbits enters N_punc and N_rep. The PSDU length is
floor((N_pld - 16) / 8) bytes, and the encoder adds the remaining N_pld - 16 - 8 x PSDU_LENGTH
zero bits.

What we don't build
-------------------

The first failing check in this order sets ``reason``:

===== ==================================================================================
Code  Trigger asks for
===== ==================================================================================
0     nothing we lack (``supported`` = 1)
1     BCC (FEC Coding Type 0)
2     DCM
3     STBC
4     a UL BW other than 80 MHz
5     a spatial stream other than the first, or more than one
6     a reserved HE-MCS (12 to 15)
7     an RU outside the primary 80 MHz (B0 set, index above 67, or PS160 set for EHT), or
      index 18 for EHT, whose 80 MHz plan has no centre 26-tone RU
8     EHT-MCS 14 or 15
9     the reserved GI And LTF Type value 3
10    a reserved LTF count, or Doppler midambles
11    a response too short to carry data: fewer than 1 + PE Disambiguity + LDPC Extra data
      symbols, N_pld below 24 bits, or more puncturing per codeword than it has parity bits
===== ==================================================================================

When ``supported`` is 0 the ``ppdu`` fields are not meaningful.

Scrambler seed
--------------

An EHT PPDU uses all 11 bits of ``cfg_scrambler_seed``. An HE PPDU uses bits 6:0. Because an all-zero
7-bit state would lock the scrambler, an HE seed whose low bits are zero is replaced by 0x7F.

Model and tests
---------------

``model/uls_model/params.py`` gives the same results as the RTL for every field and reason. The
unit testbench (see the LDPC encoder) checks 63 triggers: the 13 encoder PPDUs, one trigger for
each reason code, a too-short one with PE Disambiguity and the extra segment, and 40 random HE and
EHT triggers. Every ``ppdu`` field of a supported trigger and the reason of every other one must
match.

The same testbench checks 68 codeword cases whose expected N_SYM, N_pld, N_avbits, PSDU length,
N_CW, L_LDPC, N_shrt, N_punc and N_rep the test works out itself from Table 19-16 of IEEE Std
802.11-2020, not from the model. They are an HE trigger on RU242 at HE-MCS 11 with UL Length 52,
one 4x LTF, a = 1 and the extra segment (N_pld 1,950 and N_avbits,init 2,340, so two 1,296-bit
codewords with 210 shortened and 558 repeated bits), three more triggers of that row (EHT RU996
at EHT-MCS 11, EHT RU106 at EHT-MCS 12, HE RU484 at HE-MCS 6), the smallest and largest
N_avbits,init that a trigger reaches in each of the five rows at each of the four rates, and
both sides of the margin of the three rows that have one, at every rate. A TB PPDU's N_pld fills
N_avbits,init at the code rate, so no accepted trigger meets a margin, and those 24 cases force
N_pld inside the unit.

Open items
----------

* For the EHT variant we take the HE meaning of GI And LTF Type. Whether value 0 (1x LTF) is
  allowed for an EHT TB PPDU was not confirmed from the sources available to us.
* N_DBPS is rounded down where N_CBPS x R is not whole (RU996 with 256-QAM or 1024-QAM at 5/6),
  which matches the rate tables as we read them but was not checked against the standard's text.
* A UL Length that is not 1 modulo 3 is not rejected. The division by 3 rounds it down.
* Doppler (midamble) triggers are refused, since the field sequence has no midambles.
