Signal encoder
==============

The signal encoder (``uls_sig_encoder``, clk_core, inside ``uls_sequencer``) produces the coded
and interleaved bits of the SIG symbols of a TB PPDU: L-SIG, RL-SIG, the two HE-SIG-A symbols
of the HE TB PPDU and the two U-SIG symbols of the EHT TB PPDU. The mapper places them on the
data tones with BPSK. The encoder works from the trigger that the sequencer latched for the
response and from the BSS colour taken when the response started.

Operation
---------

For each SIG job the sequencer sends one request that names the field and the symbol index
(0 or 1). The encoder assembles the information bits of the whole field, adds the parity or
the CRC and the tail, runs the rate 1/2 BCC over the whole field and interleaves the half that
belongs to the requested symbol. Three register stages lie between the request and
``sig_valid``. ``sig_bits`` then holds the symbol until ``sig_ready``, and ``busy`` stays high
from the cycle after the request until the handshake, so the sequencer sends the next request
only when the symbol has been taken. ``ppdu_abort`` drops a symbol that is in flight.

============ ==== ============================================================
Port         Dir  Meaning
============ ==== ============================================================
trig         in   latched ``uls_pkg::trig_info_t`` of the response
bss_color    in   BSS colour that the sequencer holds for the response
req_valid    in   one-cycle request for one SIG symbol
req_field    in   FIELD_LSIG, FIELD_RLSIG, FIELD_HESIGA or FIELD_USIG
req_index    in   symbol of the field (0 or 1)
flush        in   ``ppdu_abort``
busy         out  a request is in the pipeline or waiting for the mapper
sig_valid    out  a symbol is on ``sig_bits``
sig_ready    in   the mapper takes the symbol
sig_bits     out  interleaved coded bits, first bit in bit 0; L-SIG and RL-SIG
                  use bits 47:0 and leave 51:48 at zero
============ ==== ============================================================

Field contents
--------------

L-SIG (IEEE Std 802.11-2020, 17.3.4) is 24 bits. RL-SIG repeats it exactly (IEEE Std
802.11ax-2021, 27.3.11.6).

======= ========== =====================================================================
Bits    Subfield   Value
======= ========== =====================================================================
3:0     RATE       R1 to R4 = 1, 1, 0, 1 (6 Mb/s)
4       Reserved   0
16:5    LENGTH     UL Length of the trigger, LSB first
17      Parity     even parity over bits 0 to 16
23:18   Tail       0
======= ========== =====================================================================

HE-SIG-A of the HE TB PPDU (IEEE Std 802.11ax-2021, 27.3.11.7) is 52 bits, HE-SIG-A1 in bits
0 to 25 and HE-SIG-A2 in bits 26 to 51.

======= ======================= ==========================================================
Bits    Subfield                Value
======= ======================= ==========================================================
0       Format                  0 (HE TB PPDU)
6:1     BSS Color               ``bss_color``
10:7    Spatial Reuse 1         UL Spatial Reuse of the trigger, bits 3:0
14:11   Spatial Reuse 2         UL Spatial Reuse, bits 7:4
18:15   Spatial Reuse 3         UL Spatial Reuse, bits 11:8
22:19   Spatial Reuse 4         UL Spatial Reuse, bits 15:12
23      Reserved                1
25:24   Bandwidth               UL BW of the trigger (2 for 80 MHz)
32:26   TXOP                    127, no duration information
41:33   Reserved                UL HE-SIG-A2 Reserved of the trigger
45:42   CRC                     c7 in bit 42 down to c4 in bit 45
51:46   Tail                    0
======= ======================= ==========================================================

U-SIG of the EHT TB PPDU (IEEE P802.11be, 36.3.12.7) is 52 bits, U-SIG-1 in bits 0 to 25 and
U-SIG-2 in bits 26 to 51.

======= ======================= ==========================================================
Bits    Subfield                Value
======= ======================= ==========================================================
2:0     PHY Version Identifier  0 (EHT)
5:3     BW                      UL BW of the trigger (2 for 80 MHz)
6       UL/DL                   1
12:7    BSS Color               ``bss_color``
19:13   TXOP                    127, no duration information
25:20   Disregard               all ones
27:26   PPDU Type And           0 (TB PPDU)
        Compression Mode
28      Validate                1
32:29   Spatial Reuse 1         UL Spatial Reuse of the trigger, bits 3:0
36:33   Spatial Reuse 2         UL Spatial Reuse, bits 7:4
41:37   Disregard               all ones
45:42   CRC                     c7 in bit 42 down to c4 in bit 45
51:46   Tail                    0
======= ======================= ==========================================================

Coding
------

The CRC of HE-SIG-A and U-SIG is the 8-bit CRC of IEEE Std 802.11-2020, 19.3.9.4.4
(x^8 + x^2 + x + 1, register preset to ones, output inverted, c7 first) over bits 0 to 41, of
which the first four output bits c7 to c4 are kept. The BCC is the rate 1/2 code with K = 7
and generators 133 and 171 (octal) of IEEE Std 802.11-2020, 17.3.5.6. It starts from the zero
state at bit 0 of the field and runs across both symbols of HE-SIG-A or U-SIG, and the output
of generator 133 comes first. The first 52 coded bits form symbol 0 and the next 52 symbol 1.

Each symbol is interleaved on its own. For BPSK only the first permutation of the interleaver
acts, and coded bit k goes to position i = N_ROW (k mod N_COL) + floor(k / N_COL): N_COL = 16
and N_ROW = 3 for the 48 bits of L-SIG (IEEE Std 802.11-2020, 17.3.5.7), N_COL = 13 and
N_ROW = 4 for the 52 bits of HE-SIG-A and U-SIG (IEEE Std 802.11-2020, 19.3.11.8.3, as
IEEE Std 802.11ax-2021, 27.3.12.8 uses it).

Model and checks
----------------

``model/uls_model/sig.py`` gives the ``sig_bits`` word of every symbol. Its ``self_check``
reproduces two worked examples of the standard: the HT-SIG CRC example of IEEE Std
802.11-2020, 19.3.9.4.4 (34 bits giving 1010 1000), and the coded and interleaved SIGNAL field
of the 36 Mb/s, 100-octet example of IEEE Std 802.11-2020, Annex I (1001 0100 1101 0000 0001
0100 1000 0011 0010 0100 1001 0100). The unit test of the sequencer compares every SIG symbol
of the RTL with the model for HE and EHT triggers with different lengths, spatial reuse values,
bandwidths and BSS colours.

The sequencer holds ``req_field`` steady around each request, so the same unit test also runs
the encoder alone (``tests/unit/control/tb_sig_encoder.sv``). It requests every SIG symbol of an
HE and an EHT trigger, each with another BSS colour, and shows a field with a different symbol
in the cycles before and after the request. Every ``sig_bits`` word must equal the model's for
the field and index of the request cycle, and ``busy`` must be low after the handshake.

Open items
----------

* The trigger's Special User Info field (U-SIG Disregard And Validate, and the EHT spatial
  reuse values) is not part of ``uls_pkg::trig_info_t``. U-SIG therefore carries all ones in
  its disregard bits, 1 in Validate, and Spatial Reuse 1 and 2 from the UL Spatial Reuse
  subfield of the Common Info field. A field of the Special User Info in ``trig_info_t`` would
  let the encoder copy the trigger's values.
* TXOP is fixed at 127 because the trigger does not carry a duration for the response.
* No worked example of a complete HE-SIG-A or U-SIG was found to check against, so these two
  rest on the field tables above and the checked CRC, BCC and interleaver.
