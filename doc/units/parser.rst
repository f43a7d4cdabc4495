Trigger parser
==============

``uls_trigger_parser`` (clk_core) reads the MAC stream from the MAC interface one word a cycle.
For a trigger packet it keeps the RX vector and the Common Info, looks through the User Info
list for the field whose AID12 equals ``cfg_aid``, checks the FCS, and then reports either
``trig_valid`` with ``trig_info`` or ``trig_reject`` with a reason code. A packet whose head
the MAC interface marks as the PSDU is forwarded to the LDPC encoder instead.

Ports
-----

================ ===== ====== ==================================================================
Port             Dir   Width  Meaning
================ ===== ====== ==================================================================
clk, rst_n       in    1      clk_core and its synchronized reset
rx_*             in           stream from ``uls_mac_if``; ``rx_ready`` is an output, from flops
rx_psdu          in    1      the word is the head of the PSDU packet
cfg_aid          in    12     our AID12, 1 to 2006
cfg_enable       in    1      not used here; the sequencer answers a trigger while disabled
trig_valid       out   1      pulse, ``trig_info`` is new in the same cycle
trig_info        out   148    ``uls_pkg::trig_info_t``, held until the next ``trig_valid``
trig_reject      out   1      pulse, with ``reject_code``
reject_code      out   4      reason, held until the next reject
trig_last_word   out   1      pulse, one cycle after the last word of a trigger packet is taken
payload_open     in    1      a rise marks the start of a new response
drain_req        in    1      pulse, discard the PSDU packet of the response
mac_flush        in    1      pulse, drop everything and expect a packet head
psdu_*           out          PSDU stream to the LDPC encoder, registered, with a skid word
================ ===== ====== ==================================================================

Trigger packet
--------------

A trigger packet is the RX vector word followed by the trigger MPDU, FCS included. MPDU byte i
sits in byte i mod 8 of word 1 + i / 8. Only the last word may have bytes missing, and its
``rx_keep`` must be contiguous from byte 0.

The MPDU is parsed as IEEE Std 802.11ax-2021, 9.3.1.22 lays out the Trigger frame. The MAC
header takes bytes 0 to 15 (Frame Control, Duration, RA, TA), the Common Info bytes 16 to 23,
which is exactly word 3 of the packet, and a Basic trigger has no Trigger Dependent Common Info,
so the User Info list starts at byte 24. Each User Info field of a Basic trigger is six bytes,
five of the field and one of Trigger Dependent User Info. Fields therefore start at byte
offsets 0, 6, 4 and 2 within successive words, a pattern that repeats every three words. We keep
up to four bytes carried over from the previous word and look at one or two complete fields in
each word:

===== ================================== =============
Phase Fields completed in the word       Bytes carried
===== ================================== =============
0     bytes 0 to 5                       6, 7
1     2 carried bytes and bytes 0 to 3   4 to 7
2     4 carried bytes and bytes 0 to 1;  none
      bytes 2 to 7
===== ================================== =============

The search takes the first field whose AID12 equals ``cfg_aid``. A field with AID12 4095 starts
the Padding field and ends the search. A field counts only if it ends at least four bytes
before the end of the MPDU, so that bytes of the FCS are never taken for a field. This is
checked once the length is known, against the end offset stored with the matching field. Every
candidate that fails it lies after all real fields, so the rule never hides a real match.

The Common Info has two variants (IEEE P802.11be, 9.3.1.22). It is the HE variant when bits B54
and B55 are both 1, else the EHT variant. In the EHT variant B54 is HE/EHT P160, which is 0 when
an EHT TB PPDU is solicited in the primary 160 MHz, and B55 is the Special User Info Field Flag,
which is 0 when the Special User Info field (AID12 2007) is present as the first User Info field.
Our station works in the primary 80 MHz, so ``trig_info.eht`` is 1 exactly when B54 is 0. When
the flag announces the Special User Info field, the first field must carry AID12 2007, and it is
skipped in the search.

Fields of ``trig_info`` (bit positions of IEEE Std 802.11ax-2021, 9.3.1.22, for the Common Info
and User Info fields, and IEEE P802.11be, 9.3.1.22, for the EHT variant):

==================== ============ ==================================================
Field                Source bits  Note
==================== ============ ==================================================
eht                  Common B54   inverted, see above
trigger_type         Common B3-0  0 for a Basic trigger
ul_length            B15-4
more_tf              B16
cs_required          B17
ul_bw                B19-18
gi_ltf_type          B21-20
mu_mimo_ltf_mode     B22          reserved in the EHT variant, passed as received
num_ltf              B25-23
ul_stbc              B26          reserved in the EHT variant, passed as received
ldpc_extra           B27
ap_tx_power          B33-28
pre_fec_pad          B35-34
pe_disambiguity      B36
ul_spatial_reuse     B52-37
doppler              B53
ul_siga2_reserved    B62-54       as received, so B54 and B55 can be read back
ru_alloc             User B19-12
fec_ldpc             User B20
mcs                  User B24-21
dcm                  User B25     HE response only, else 0
ss_alloc             User B31-26
target_rssi          User B38-32
ps160                User B39     EHT response only, else 0
eof_time, cfo, rssi  RX vector    bits 31:0, 47:32 and 55:48 of word 0
==================== ============ ==================================================

The FCS is the CRC-32 of IEEE Std 802.11-2020, 9.2.4.8. We run it over every MPDU byte, FCS
included, and a good frame leaves the reflected register at 0xDEBB20E3. Full words take the
64-bit update in the cycle they are accepted. A partial last word is finished in three further
cycles with 32-, 16- and 8-bit updates selected by its byte count.

Verdict
-------

After the last word the parser stops taking words for four cycles while the FCS is finished and
the verdict is formed, and ``trig_valid`` or ``trig_reject`` is high in the fourth cycle after
the one in which the last word was taken. The checks apply in this order:

==== ============ =====================================================================
Code Name         Cause
==== ============ =====================================================================
2    malformed    MPDU shorter than 28 bytes, bad ``rx_keep``, 1,023 or more MPDU words
1    fcs          FCS check failed
3    not_trigger  Frame Control byte 0 is not 0x24 (version 0, type Control, subtype
                  Trigger, IEEE Std 802.11-2020, 9.2.4.1.3); the flags byte is not checked
4    not_basic    Trigger Type is not Basic (0)
2    malformed    the Special User Info field is announced but the first field is missing
                  or does not carry AID12 2007
5    no_match     no User Info field with our AID12 before the Padding field or the FCS
==== ============ =====================================================================

``trig_last_word`` pulses for every packet that is parsed, so the sequencer can start its
turnaround counter before it knows the verdict.

Payload
-------

The MAC interface sets ``rx_psdu`` on the head of the first packet that the MAC starts after the
clk_mac edge that transfers a PSDU request (MAC interface specification, section PSDU request).
A marked head, and that packet to its ``tlast``, go to the ``psdu_*`` outputs through a register
and one skid word, so ``rx_ready`` stays a flop output. Every unmarked packet is parsed as a
trigger, also during a response, when the sequencer answers a valid one with the busy status.
The MAC interface raises no further request until the marked head has reached us, so at most one
PSDU packet is outstanding.

The rise of ``payload_open`` starts a new response and clears the record of a PSDU head taken for
the previous one. ``drain_req`` applies to the PSDU of the response that ends. It discards the rest
of that packet if it is under way, and the whole of it if its head has not arrived yet (the next
marked head is then dropped to its ``tlast``). If the PSDU has already passed the parser, the
drain does nothing, so a trigger behind the PSDU is never discarded. A drain also empties the
PSDU output register and skid word. ``mac_flush`` drops the packet in progress, the verdict in
progress and any pending drain, and the next word is taken as a packet head.

Verification
------------

``model/uls_model/parser.py`` is the model. ``build_trigger`` writes a trigger MPDU with FCS from
``trig_info`` fields and the AID, with other users before and after ours, padding, the Special
User Info field and the HE/EHT P160 bit. ``parse_packet`` gives the verdict and ``trig_info``
and follows the rules above exactly.

``tests/unit/front/run.sh`` generates the cases (``front_cases.py``) and runs
``tests/unit/front/front_tb.sv``. The cases are HE and EHT triggers with our field at each of
the three phases, with and without padding, an EHT trigger without the Special User Info field,
an EHT variant with HE/EHT P160 set, and every reject: bad FCS, a non-Basic trigger, no match,
a Block Ack frame, our field after the padding, a missing Special User Info field, MPDUs cut
at 0, 5, 20, 24, 25 and 29 bytes, a corrupted FCS and an empty MPDU. A PSDU packet follows
every third trigger, sent after its own request transfer, and is forwarded under random
``psdu_ready`` or drained at a random point, in the cycle in which its head is taken, or in an
idle cycle in mid-packet. The MAC idles at random, and the run passes for each seed tried. The
directed cases of the PSDU binding are listed in the MAC interface specification (section
Verification).

Open items
----------

* The Special User Info field is checked but its subfields (UL Bandwidth Extension, EHT Spatial
  Reuse 1 and 2, U-SIG Disregard And Validate) are not passed on, because ``trig_info_t`` has no
  place for them. The U-SIG of an EHT TB PPDU takes its spatial reuse values from there, so
  ``trig_info_t`` should grow by these 22 bits.
* RA is not compared with our address. The MAC is expected to pass only trigger frames meant
  for us or broadcast.
* An EHT variant with HE/EHT P160 set is answered with an HE TB PPDU and its User Info field
  read with the HE layout. This follows our reading of IEEE P802.11be and was not checked against
  a second source.
* Triggers other than Basic are rejected without parsing their User Info lists.
