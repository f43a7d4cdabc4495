RTL comparison of the synthesized registers
===========================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On flow
run 7 it failed::

    fail registers: 6529 of 13485 registers' next states differ from the RTL: u_ldpc.data_tones[0], ...
    note: 423 registers of the RTL have no partner: u_ifft.readout_pick_q[2][10], ...
    note: 336 registers of the final netlist have no partner: _176165_, _176166_, ...

Equivalence of the final netlist with the synthesized one and gate-level simulation passed, so
RTL and netlist part in synthesis. The check reads the RTL register by register with its words
as written, and pairs registers by name. Three things in synthesis gave registers other names
or took them away.

Causes and fixes
----------------

.. list-table::
   :header-rows: 1

   * - What synthesis did
     - Registers
     - Fix
   * - Yosys's FSM pass recoded state registers one-hot under the binary register's names
     - ``u_ldpc.data_tones``
     - ``-nofsm`` (flow run 8)
   * - The memory pass widened register arrays whose words are all written in one cycle into
       one word (opt_mem_widen), so ``readout_pick_q`` (3 x 12 bits) became ``readout_pick_q[0]``
       of 36 bits; the butterfly's product pipes likewise
     - 423 RTL registers without a partner, among them ``u_ifft.readout_pick_q``,
       ``u_butterfly.rr_q``, ``pipe_b_q``
     - every array with a write port is mapped to flops word by word before synthesis
       (``SYNTH_CANONICALIZE_TCL``)
   * - The memory pass took the register after a constant table into the table's read port,
       and the flop came out under the table's name (``u_mapper.ru_rom.seg1_hi`` for the RTL's
       ``u_mapper.seg1_hi``)
     - 96 netlist registers without a partner, 208 RTL registers
     - ``-nordff``
   * - ``opt_merge`` merged registers that hold the same value, among them the butterfly
       differences and their kept copies (``diff_re_q`` and ``diff_re_copy_q``), the top bit
       of binary and Gray pointers, and address bits of the mapper's lanes
     - most of the 208 RTL registers
     - every register is marked keep after ``proc``
   * - Register bits whose next value is a constant, and whose start value is undefined, are
       replaced by that constant even when kept, and a bit that repeats its neighbour goes too
     - 13 bits (lane-number bits of ``fill_addr``, ``u_ldpc.z[4]``, fixed bits of the parameter
       tables, the products' top sign bit)
     - open (see below)

Each step was judged by ``signoff run --only rtl`` on the synthesized database alone (the
configuration's ``final`` pointed at ``1_synth.odb`` of a synthesis-only variant), before any
layout was built from it.

.. list-table:: RTL comparison on synthesized databases
   :header-rows: 1

   * - Synthesis
     - Registers differing
     - RTL registers without a partner
     - Netlist registers without a partner
   * - run 7's final netlist (FSM recoding, widened arrays)
     - 6,529 of 13,485 (7 proved different)
     - 423
     - 336
   * - ``-nofsm``, arrays word by word (flow run 9's synthesis)
     - 5,516 of 13,776 (none proved different)
     - 208
     - 96
   * - and ``-nordff``
     - 5,388 of 13,775
     - 208
     - 17
   * - and every register kept
     - 3,177 of 13,897
     - 13
     - 0
   * - and the 13 bits under ``[[retimed]]``
     - check error: nothing behind them changed in the random runs
     -
     -

Keeping every register costs 323 flops and 197 um2 (1.2%) at synthesis against the same
settings without it (96,339 cells, 16,960 um2, against 97,710 cells, 17,157 um2).

The 13 bits
-----------

``u_ldpc.z`` takes 27, 54 or 81 and nothing else, and bit 4 is 1 in all three, so from its
first load the bit is 1 and before it the RTL leaves it undefined. Synthesis reads the undefined
start as the constant and drops the flop. The other bits are of the same kind (a lane's address
carries its lane number in its low bits) or repeat the bit beside them (the top bit of a
17 x 5 product). The RTL keeps them as registers, so the check finds no partner and leaves
everything they feed unproved (3,177 registers on run 10's synthesis, ``signoff run --only rtl``
on its synthesized database).

Listing them under ``[[retimed]]`` makes the check rest what they feed on 64 random runs. It
stopped with an error instead::

    error run: nothing behind [[retimed]] changed in the random cycles (u_ifft.gen_set[0].gen_bank[0].u_bank.ce_q, ...)

Random inputs never start an encode or fill a bank, which takes a trigger frame, a descriptor
table and a dispatch, so the entry was taken out again. What is left is to keep those flops
through synthesis. Reset values for these registers in the RTL would also pair them, but the
RTL is frozen and that is a change of the design.

Synthesis that keeps undefined start values (flow run 11's settings)
--------------------------------------------------------------------

A small module with the same two structures (a register loaded only with 27, 54 or 81, and a
5 x 5 signed product stored in 11 bits), put through the flow's synthesis steps in Yosys 0.69,
showed where the bits go. ``keep`` on the register cells does not hold either step:

- ``opt_dff`` in the fine stage (``opt -fast -full``) logs ``Setting constant 1-bit at
  position 4`` on the register: its next value is 1 or itself, and its start is undefined.
- ``wreduce`` in the coarse stage logs ``Removed top 1 bits (of 11) from FF cell``: the top
  bit's next value is a copy of the bit below it.

Both steps read an undefined start value as a free choice. Yosys's ``-keepdc`` switches off
every optimization that does so, on ``opt``, ``opt_expr`` and ``wreduce``, and with it the
small module kept all 18 flops (16 without). The flow's synthesis script calls ``synth`` and
``opt`` without it and offers no hook after the coarse stage, so ``flow/synth_keepdc.tcl``
becomes the flow's ``SYNTH_SCRIPT``: it defines ``synth`` (Yosys's own coarse and fine steps,
in Yosys's order, with ``-keepdc`` where the pass takes it) and ``opt`` (with ``-keepdc``) as
Tcl procedures, which the flow's ``yosys -import`` leaves in place, and then sources the
flow's script unchanged. An option of ``synth`` that the procedure does not implement stops
synthesis; seen once with ``-booth`` on the small module (``synth option -booth is not
implemented``).

.. list-table:: Synthesis with and without undefined start values kept
   :header-rows: 1

   * - Synthesis
     - Cells
     - Flops
     - Area (um2)
   * - run 10's settings (every register kept)
     - 97,710
     - 13,850
     - 17,157
   * - and ``-keepdc`` (run 11's settings)
     - 99,156
     - 14,047
     - 17,373

The 197 flops more hold the 13 unpaired bits (``u_ldpc.z[4]``, ``fill_addr[10]``,
``threshold_2592[7]``, ``rr_q[2][22]``, ``preamble[0]`` and ``symbol[4]`` checked by name in
the netlist); the others were not classed one by one. The cost is 216 um2 (1.3%) at
synthesis. Two runs of the synthesis gave the same netlist (same MD5).

``signoff run --only rtl`` on run 11's synthesized database (a scratch copy of the
configuration whose ``odb`` named ``1_synth.odb``; 399 s)::

    PASS  rtl          7 of 7 items passed, 399 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 35 of 42444 compare points rest on 20000 random cycles (u_parser.crc[0], u_parser.crc[10], u_parser.crc[11] and 32 more)

Every register now has a partner. The 35 points on random cycles (the check's
``points.txt``) are the 32 bits of the trigger parser's CRC register (``u_parser.crc``) and 3
bits of the SIG encoder's CRC (``u_sequencer.u_sig_encoder.crc_bits``), whose next states the
proof left undecided; they rest on sign-off's 64 random runs and are not proved. This pass is on the synthesized netlist only: the check on a final layout
built from run 11's synthesis has not been run, so the ``rtl`` item stays pending until it
has.

Booth-encoded multipliers (flow run 12's settings)
--------------------------------------------------

Flow run 12 adds ``-booth`` to synthesis for setup (``runs/flow_10_closing.rst``). The same
check on its synthesized database passed again, with more of the comparison resting on random
cycles::

    PASS  rtl          7 of 7 items passed, 738 s
            note: not a full proof: 579 of 42444 compare points rest on 20000 random cycles (u_ifft.u_engine.bank_a_q[0][1], u_ifft.u_engine.bank_b_q[0][1], u_ifft.u_engine.read_hit[0] and 576 more)

The 579 undecided points are the registers after a Booth-encoded product and what they feed
(the butterfly's ``rr_q``, ``ri_q``, ``ir_q`` and ``ii_q``, 57 bits each; the mapper's
``part`` and ``d4_prod``; the rotator's and the NCO's products), the parser's CRC (32) and a
few bank and read-hit bits of the engine. The proof does not decide a product whose structure
differs from the RTL's, which is the case the check's random runs are there for. How far those
runs vary the products' operands was not measured (random inputs start no transform). The
products are also simulated at gate level on the bench's workload by sign-off's ``gatesim``,
which compares every sample with the model. Sign-off does not prove them equal to the RTL.

Own proof of the product registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make prove-products`` (``scripts/prove_products.py``) proves every register that is loaded
from a product equal to the RTL on the synthesized netlist (``1_2_yosys.v``). For each register
bit it compares the logic in front of the flop, from the product through any shift, extension or
truncation, and takes every other register, macro output and input port as a cut point.

On the RTL side, Yosys reads the RTL with read_slang as the flow does, maps the register arrays
word by word, flattens, and takes every register whose next state depends on a ``$mul`` in the
same cycle. On the netlist side, Yosys reads the ASAP7 Liberty of the flow for the cell
functions. The netlist names each flop after its RTL register and bit with the flop type
appended (``u_ifft.u_engine.u_butterfly.rr_q[2][10]$_DFF_P_``), and the check pairs registers by
that name. DFFHQNx1 stores D and drives QN inverted (``next_state : "!D"``, ``function :
"IQN"``), so a netlist flop enters the cones as the inverse of its RTL register. A register bit
without exactly one partner fails the check, as do a cut point that is not a register of the
other design, a cone that reaches a latch or a flop with a set or reset, a missing tool or file,
a time-out and an undecided answer.

Where the two cones of a register read 26 cut points or fewer, both are simulated over every
assignment of those cut points, which is a proof. Every product of the butterfly, the mapper,
the rotator and the NCO is proved this way (``rr_q[2]`` reads 17 bits of ``diff_re_q`` and 5 of
the twiddle). Larger cones go to ABC's ``&cec``. Undefined RTL bits are free inputs of their own,
so a pass also shows that the register does not depend on them (the cones of ``least_slack``,
``n_cbps`` and ``n_cbps_short`` read some). As a second opinion, 4,096 random patterns are
compared as well.

Besides the products listed above, the search found the QAM level map's constant products,
the parameter table's products and the output unit's slack (``queued`` times 12), and proves
them too.

.. list-table:: Registers proved on flow run 12's synthesized netlist
   :header-rows: 1

   * - Registers
     - Bits
     - Cut points read
     - Method
   * - butterfly ``rr_q``, ``ii_q``, ``ri_q``, ``ir_q`` (3 parts each)
     - 276
     - 22 or 23
     - exhaustive
   * - rotator ``cos_i_high`` to ``sin_q_low`` (8)
     - 184
     - 22 or 23
     - exhaustive
   * - mapper ``part[0]`` to ``part[3]``
     - 80
     - 20
     - exhaustive
   * - mapper ``d4_prod_i``, ``d4_prod_q``
     - 48
     - 23
     - exhaustive
   * - NCO ``sin_high_4``, ``sin_low_4``, ``cos_high_4``, ``cos_low_4``
     - 70
     - 17 or 18
     - exhaustive
   * - mapper ``d3_level_i``, ``d3_level_q``
     - 14
     - 10 and 15
     - exhaustive
   * - sequencer ``prep_pe``, parameter table ``cbps_rate``, ``cbps_short_rate``, ``preamble``
     - 55
     - 16 to 21
     - exhaustive
   * - parameter table ``n_cbps``, ``n_cbps_short``
     - 28
     - 58
     - ``&cec``
   * - output unit ``least_slack``
     - 16
     - 250
     - ``&cec``
   * - total, 39 registers
     - 771
     - 632 in all
     -

Some lines of the run (86 s with four jobs after synthesis, 1.1 GB at most)::

    u_ifft.u_engine.u_butterfly.rr_q[2]                23  PROVED  exhaustive over 2^22 input patterns
    u_mapper.d4_prod_i                                 24  PROVED  exhaustive over 2^23 input patterns
    u_output.u_nco.sin_high_4                          17  PROVED  exhaustive over 2^17 input patterns
    u_output.u_rotator.sin_i_high                      22  PROVED  exhaustive over 2^22 input patterns
    u_sequencer.u_params.n_cbps                        14  PROVED  &cec over 58 inputs: Networks are equivalent.  Time =     0.04 sec
    PROVE_PRODUCTS PASS: 39 registers, 771 bits, 632 cut points, 86 s

Yosys takes about 40 s to read the netlist with the Liberty and 12 s for the RTL. The check can
go into CI after synthesis.

``make prove-products-mutant`` runs the check on a copy of the netlist in which the gate that
drives one product bit's D pin is swapped for another cell with the same pins (``MUTANT_FLOP``
names the flop), and passes only if that register alone is reported. Both mutant runs failed
the check, and the make target passed on each::

    mutant: _170323_ (XNOR2x2_ASAP7_75t_R, drives u_ifft.u_engine.u_butterfly.rr_q[2][10]$_DFF_P_ D) changed to AND2x2_ASAP7_75t_R
    u_ifft.u_engine.u_butterfly.rr_q[2]                23  DIFFERS  exhaustive: u_ifft.u_engine.u_butterfly.rr_q[2][10] differs at pattern 0x22 of 2^22 (random patterns differ at u_ifft.u_engine.u_butterfly.rr_q[2][10])
    PROVE_PRODUCTS FAIL: 1 of 39 registers not proved equal (82 s)

The second mutant (``MUTANT_FLOP='u_output.least_slack[3]$$_SDFFE_PN1P_'``) is decided by
``&cec``::

    mutant: _133291_ (AO221x1_ASAP7_75t_SL, drives u_output.least_slack[3]$_SDFFE_PN1P_ D) changed to AOI221x1_ASAP7_75t_SL
    u_output.least_slack                               16  DIFFERS  &cec over 250 inputs: Networks are NOT EQUIVALENT. Output 3 trivially differs (different phase).  Time =     0.00 sec First difference at u_output.least_slack[3]. (random patterns differ at u_output.least_slack[3])
    PROVE_PRODUCTS FAIL: 1 of 39 registers not proved equal (87 s)

A netlist copy in which the flop of ``rr_q[2][10]`` is renamed fails before any proof::

    PROVE_PRODUCTS FAIL: product register bit ['u_ifft.u_engine.u_butterfly.rr_q[2][10]'] pairs with 0 netlist flops

A first version handed ABC one miter with an output for each bit (``&cec -m``). ABC reads such
a file as a single-output miter and answered ``Networks are equivalent`` in 0.01 s for every
register, and it gave the same answer on a small miter with one output stuck at 1. The check now
gives ABC the RTL and the netlist as two circuits, which it compares output by output. On the
products ``&cec`` then ran for more than 9 minutes each without an answer (the rotator's
``sin_i_high`` and ``sin_q_high``, whose run was stopped there), which is why the products are
simulated exhaustively instead.

What is left unproved:

- The registers after the products (the butterfly's ``part_re_q`` and what follows, the
  rotator's ``sum_i`` and ``sum_q``, the NCO's corrections, the mapper's ``prod_lo``,
  ``prod_hi`` and ``fill_data``) are adders and saturations. This check does not cover them,
  and sign-off's comparison still rests them on random cycles because it does not decide the
  products in front of them.
- The proof is per register with the surrounding registers paired by name. That the cut-point
  registers themselves agree rests on sign-off's comparison of the other registers.
- On the synthesized netlist it says nothing about the layout; the section below runs the same
  proof on the layout's netlist.

On the layout's netlist
~~~~~~~~~~~~~~~~~~~~~~~

``make prove-products-layout`` runs the same proof on the final layout's netlist
(``6_final.v`` of the last ECO round), and ``make checks`` runs it with the other own checks.
Two things differ from the synthesized netlist:

- Every flop of the layout is a scan flop (SDFHx1) with the next state
  ``(!D*!SE)+(!D*!SI)+(SE*!SI)``. With ``--scan-enable-low SE`` the check evaluates that
  function over every value of the other pins with SE at 0, and accepts the flop only when the
  result is one data pin or its inverse (here ``!D``, as for the DFFHQN of synthesis). The proof
  is therefore one of the functional mode; that SE is held at 0 there is the constraints' and
  the scan checks' matter, not this check's.
- The floorplan step's ``eliminate_dead_logic`` removed 392 instances that drive nothing
  (``2_1_floorplan.log``), among them 16 product register bits: the low bits of the mapper's
  ``part[0]`` (4) and of the NCO's ``cos_low_4`` and ``sin_low_4`` (6 each). With
  ``--allow-absent`` such bits are listed as ``ABSENT`` and not proved, instead of failing the
  pairing. The check does not show that they are unused; it shows that they have no flop.

On the release 1.0 layout (flow run 14's ``run12_eco2/6_final.v``, four jobs)::

    PROVE_PRODUCTS PASS: 39 registers, 755 bits, 632 cut points, 16 product register bits absent from the netlist and not proved, 80 s

Every register was decided by exhaustive simulation (up to 2^23 patterns) except
``least_slack`` and the parameter table's ``n_cbps`` and ``n_cbps_short``, which ``&cec``
proved. Bad inputs, each run once on the same netlist:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - ``make prove-products-layout-mutant``: the gate in front of ``rr_q[2][10]`` (``_170323_``, XNOR2x2) changed to AND2x2 in a copy of the netlist
     - FAIL, ``rr_q[2]`` DIFFERS at ``rr_q[2][10]`` (pattern 0x22 of 2^22), the other 38 registers proved; the target passes because exactly that register differs
   * - ``--scan-enable-low SI`` (the wrong pin held at 0)
     - FAIL, "flop SDFHx1_ASAP7_75t_L: its next state with SI at 0 is not one data pin"
   * - no ``--scan-enable-low``
     - FAIL, "flop SDFHx1_ASAP7_75t_L has a next state or output that this check does not model"

The registers after the products and the pairing of the cut points are left as on the
synthesized netlist (above).

On a routed layout
------------------

Sign-off of flow run 11's first-round layout, built from the ``-keepdc`` synthesis, passed the
comparison of every register and failed only because the pending row no longer had anything
to hold::

    FAIL  rtl          7 of 8 items passed, 1756 s
            fail pending/registers: nothing fails under the pending row nukus_uls:rtl:registers: remove the row
            note: not a full proof: 9 of 42444 compare points rest on 20000 random cycles (u_parser.crc[13], u_parser.crc[14], u_parser.crc[15] and 6 more)

The row is removed. Run 12's Booth multipliers have been compared on the synthesized
database only (above).

Own proof of the undecided points
---------------------------------

Sign-off's ``rtl`` check writes the compare points that it leaves on 20,000 random cycles to
``rtl/points.txt`` in its run folder, one line ``undecided registers NAME[bit]`` for each
register bit, and lists the 34 scan lockup latches as ``only in the final netlist``. The product
proof covered the product bits among them. The parser's CRC (``u_parser.crc``, 32 bits) and the
single bits that release 1.0's run left open rested on random cycles alone.

``make prove-undecided`` runs ``prove_products.py --points`` on that file and on the final
layout's netlist. Every listed bit is proved with the method of the product proof: its
next-state cone is cut at registers, macro outputs and input ports, the cut points are paired by
name, scan flops are modelled with SE at 0, and the two cones are compared by exhaustive
simulation up to 26 inputs and by ABC's ``&cec`` above. Lockup latches are accepted by name when
the netlist has a latch of that name, and counted. A line of another form fails the run, as do a
listed bit that is no register bit of the RTL, a listed bit without a flop in the netlist
(unless ``UNDECIDED_ABSENT`` names it), a missing file, a time-out and an undecided answer.
``make signoff`` now runs it after sign-off has ended and fails when it fails.

We ran it on the two sign-off runs on this machine, at commit 9623083 with three jobs, with
``UNDECIDED_NETLIST`` and ``UNDECIDED_POINTS`` set to each run's ``run12_eco2/6_final.v`` and
``rtl/points.txt``::

    PROVE_UNDECIDED PASS: 30 registers, 390 of 390 undecided bits, 415 cut points and 320 undefined RTL bits, 34 lockup latches only in the netlist accepted, 94 s
    PROVE_UNDECIDED PASS: 37 registers, 575 of 575 undecided bits, 713 cut points and 325 undefined RTL bits, 34 lockup latches only in the netlist accepted, 102 s

.. list-table:: Undecided points proved on the two layouts
   :header-rows: 1

   * - Run
     - Undecided points
     - Registers
     - Proved
     - Time, largest process
   * - flow run 17 (release candidate)
     - 390 (products, ``u_parser.crc``)
     - 30
     - 390
     - 95 s, 1.2 GB
   * - flow run 14 (release 1.0)
     - 575 (products, ``u_parser.crc``, 9 other bits)
     - 37
     - 575
     - 104 s, 1.2 GB

The products were decided by exhaustive simulation as before. The CRC and the single bits of
release 1.0 were decided as follows (release 1.0's run; run 17's CRC took 23.0 s as well)::

    u_ifft.u_engine.bank_a_q[0]                         1  PROVED  exhaustive over 2^10 input patterns
    u_ldpc.psdu_ready                                   1  PROVED  &cec over 120 inputs: Networks are equivalent.  Time =     0.04 sec
    u_output.u_rotator.sum_q                            1  PROVED  &cec over 70 inputs: Networks are equivalent.  Time =     0.18 sec
    u_parser.crc                                       32  PROVED  &cec over 482 inputs: Networks are equivalent.  Time =    22.98 sec
    u_sequencer.u_params.puncture_over                  1  PROVED  &cec over 27 inputs: Networks are equivalent.  Time =     0.03 sec
    u_sequencer.u_sig_encoder.assemble_bits             1  PROVED  exhaustive over 2^26 input patterns
    u_sequencer.u_sig_encoder.crc_bits                  4  PROVED  &cec over 51 inputs: Networks are equivalent.  Time =     0.03 sec

The CRC's cone reads 162 cut points (the MAC interface's ``out_word`` and ``out_valid``, the CRC
itself, 32 bits of the tail word, the parser's step, tail length, word index and framing flags,
the core reset's second stage, ``rst_core_n`` and ``scan_mode``) and 320 undefined RTL bits.
Each undefined bit is a free input of its own, so the pass also shows that the CRC does not
depend on them. No ``&cec`` call took more than 23 s, and none timed out.

``make prove-undecided-mutant`` on run 17 swaps the gate in front of ``u_parser.crc[18]`` in a
copy of the netlist. The check failed on exactly that register, so the target passed::

    mutant: _137451_ (AND3x1_ASAP7_75t_SL, drives u_parser.crc[18]$_SDFFE_PP1P_ D) changed to MAJx2_ASAP7_75t_SL
    u_parser.crc                                       32  DIFFERS  &cec over 482 inputs: Networks are NOT EQUIVALENT. Output 18 trivially differs (different phase).  Time =     0.00 sec First difference at u_parser.crc[18]. (random patterns differ at u_parser.crc[18])
    PROVE_UNDECIDED FAIL: 1 of 30 registers not proved equal (70 s)

A first mutant on ``u_parser.crc[5]`` (AO221 swapped for AOI221) failed the same way. Bad
inputs, each run once against release 1.0's netlist:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Outcome
   * - release 1.0's points file with a line ``undecided outputs scan_out[0]`` added
     - FAIL, ``points.txt:610: line not understood``
   * - an empty points file
     - FAIL, "lists no compare points"
   * - the points file cut off in the middle of a name (``u_ifft.u_engine.u_``)
     - FAIL, "listed bits that are no register bit of the RTL (1)"
   * - ``u_parser.crc[32]`` added
     - FAIL, the same
   * - ``scan_lockup_99`` added
     - FAIL, "listed lockup latches that are no latch of the netlist (1)"
   * - ``u_mapper.part[0][0]`` added, one of the bits that the floorplan step removed
     - FAIL, "register bit ['u_mapper.part[0][0]'] pairs with 0 netlist flops"; with ``UNDECIDED_ABSENT='u_mapper.part[0][0]'`` it passes and lists the bit as ``ABSENT``
   * - no points file (``build/signoff`` empty), and no netlist (this worktree without a layout)
     - FAIL, "missing file"

The product proof is unchanged. ``make prove-products-layout`` on release 1.0's netlist gives
39 registers, 755 bits, 632 cut points and 16 bits absent, and the script without ``--points``
on the synthesized netlist (MD5 366de7ad) gives 39 registers, 771 bits and 632 cut points, as
before.

What is still not proved:

- Each proof takes the cut-point registers to hold the same values as their RTL namesakes. That
  rests on sign-off's comparison of those registers. On these two layouts every compare point is
  now either decided by sign-off or proved by this check, but the two halves come from different
  tools and no single run proves the whole netlist.
- The proof is of the functional mode (SE at 0). The lockup latches have no RTL partner and are
  only checked to be latches of the netlist.
- ``make signoff`` with the new step has not been run. The two proofs above read the runs' own
  files through the variables. Whether sign-off writes the points file when it decides every
  point has not been seen; a missing file fails the step.
- The check does not tell whether the points file and the netlist come from the same sign-off
  run. Inside ``make signoff`` they do.
