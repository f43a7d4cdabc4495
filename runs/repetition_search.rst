Repetition search
=================

The LDPC encoder's output reader sets ``repeat_in_parity`` when a codeword's repetition has read
all of its data bits, and only then reads repeated bits from the parity part. Mutant 96 of the
default draw removes the clear of that flag at the start of a repetition, so it can only show
after a codeword whose repeat count reaches its data bits after shortening. Verification
(section Coverage and mutants) had claimed that no trigger does this, from a search up to six
data symbols that was never kept. ``scripts/repetition_search.py`` now searches every trigger
that the parameter unit accepts, with the parameter model (``uls_model.params.compute``) doing
all the arithmetic.

What it covers
--------------

The script first asks the model which values it accepts, one field at a time from an accepted
RU996 trigger. It checks that FEC, DCM, STBC, UL BW, spatial streams and Doppler each have a
single accepted value and that an EHT trigger with PS160 set is refused. It then crosses HE and
EHT with every accepted RU allocation, MCS, GI And LTF Type and LTF count, both PE Disambiguity
values, all four pre-FEC padding factors, both LDPC extra symbol segment values and every UL
Length from 0 to 4,095. The value sets it found are these:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - HE
     - EHT
   * - MCS
     - 0 to 11
     - 0 to 13
   * - GI And LTF Type
     - 0 to 2
     - 0 to 2
   * - LTF count code
     - 0 to 4 (1, 2, 4, 6, 8)
     - 0 to 4
   * - RU allocations (RU26, 52, 106, 242, 484, 996)
     - 37, 16, 8, 4, 2, 1
     - 36, 16, 8, 4, 2, 1
   * - N_SYM from UL Length
     - 0 to 377
     - 0 to 377

Two reductions keep it to minutes, and both are exact. RU position enters the LDPC figures only
through the RU size, so the first accepted allocation of each size stands for the others. UL
Length enters them only through N_SYM, so for each GI And LTF Type, LTF count and PE
Disambiguity the script runs all 4,096 lengths once, groups them by N_SYM and takes the first of
each group (10,885 groups for HE, and as many for EHT). Fields that the model never reads (trigger type,
spatial reuse, AP power, RSSI and the like) stay 0, and the scrambler seed and TX gain are fixed
because they reach only the scrambler state and the power scale.

For every accepted set the script takes the reader's fields as ``ppdu_t`` carries them (and
fails if any of them does not fit its width), and for each kind of codeword compares the repeat
count, ``rep_base`` plus one for the first ``rep_extra`` codewords, with the data bits, K minus
``shrt_base`` minus one for the first ``shrt_extra`` codewords. A repeat count above the data
bits wraps into the parity bits. One equal to them sets the flag without reading parity, and the
script lists such sets as well.

Run
---

The search was first run on commit 0da5901. At that commit the model and the RTL shared a fault
in the row 1,944 < N_avbits,init <= 2,592 of IEEE Std 802.11-2020, Table 19-16. They chose
1,944-bit codewords where the margin N_avbits,init >= N_pld + 2,916 x (1 - R) fails and 1,296-bit
ones where it holds, the reverse of the table. The margin never holds for a TB PPDU, so every
trigger with two codewords was coded with 1,944-bit codewords. Both now follow the table, and the
search was run again on the working tree of commit eb0683b with the corrected model, one core::

    python3 scripts/repetition_search.py

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - parameter sets examined
     - 13,584,480
   * - accepted by the parameter unit
     - 13,526,880
   * - accepted with repetition
     - 3,401,889
   * - trigger field combinations they stand for (UL Length and RU position included)
     - 1,697,003,982
   * - sets whose repetition reaches the end of the data bits
     - 0
   * - sets that wrap into the parity bits
     - 0
   * - run time, peak memory
     - 206 s, 18 MB

The closest set repeats 30 bits of a 648-bit codeword that carries 234 data bits::

    closest to a wrap: eht=0 ru_alloc=122 mcs=1 gi_ltf_type=0 num_ltf=0 pe_disambiguity=0 pre_fec_pad=1 ldpc_extra=1 ul_length=37
      N_SYM=2 N_CW=1 length=648 N_shrt=90 N_punc=0 N_rep=30 codeword 0: repeat 30, data 234, excess -204
    sets whose repetition ends exactly on the last data bit: 0
    sets that wrap into the parity bits: 0
    REPETITION SEARCH PASS

The largest repeat count of any set is 468 bits, on a 1,944-bit codeword with 1,560 data bits
(HE RU242, MCS 9, two data symbols). No accepted trigger sets ``repeat_in_parity``, so the arm
that mutant 96 changes is never reached and the mutant cannot be caught by any legal trigger.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Search
     - Data symbols
     - Parameter sets
     - Wrapping sets
   * - earlier, not kept
     - up to 6
     - not recorded
     - none found
   * - ``repetition_search.py``
     - 0 to 377
     - 13,584,480
     - 0

The corrected choice gives the two-codeword sets 1,296-bit codewords, whose smaller parity part
leaves more bits to repeat. Only the count of sets with repetition moved, and the conclusion is
the same:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 0da5901
     - corrected
   * - parameter sets examined
     - 13,584,480
     - 13,584,480
   * - accepted by the parameter unit
     - 13,526,880
     - 13,526,880
   * - accepted with repetition
     - 3,391,599
     - 3,401,889
   * - largest repeat count, its data bits
     - 468, 1,560
     - 468, 1,560
   * - closest to a wrap (repeat minus data bits)
     - -204
     - -204
   * - sets that reach or wrap past the data bits
     - 0
     - 0

Seen to fail
------------

``--inject`` adds a ``ppdu_t`` reader set of our own to the same check. A 648-bit rate-1/2
codeword shortened by 300 bits keeps 24 data bits, and 40 repeated bits must wrap::

    python3 scripts/repetition_search.py --inject ldpc_len=0,rate=0,n_cw=1,shrt_base=300,rep_base=40

    WRAPS: injected=ldpc_len=0,rate=0,n_cw=1,shrt_base=300,rep_base=40
      N_SYM=- N_CW=1 length=648 N_shrt=300 N_punc=0 N_rep=40 codeword 0: repeat 40, data 24, excess 16
    sets that wrap into the parity bits: 1
    REPETITION SEARCH FAIL

It exited with status 1 on the corrected model, as it did before. An unknown field name in
``--inject`` stopped the script with a traceback and status 2 before the search began. An
exception anywhere, or a search with no accepted set, also fails.

Not covered
-----------

The search runs the model, not ``uls_ppdu_params`` itself. The two agree on the 63 triggers of
the parameter unit test (PPDU parameter calculator, section Model and tests), and the result
holds for the RTL as far as that agreement does. The same test checks the RTL's codeword count,
length, shortening, puncturing and repetition on 68 more triggers against Table 19-16 as the test
works it out, without the model. The encoder's reading of the fields is taken from its RTL as it
stands, and the bit-exact encoder model was not run on the searched sets.
