Verification
============

The top-level testbench (``tb/nukus_uls_tb.sv``) drives the block through its ports only, as the
MAC, the AXI4-Lite fabric and the RF front end would, and compares what comes out with the
bit-exact Python model. It was written from the specification and the review table, not from the
RTL. Each run is a folder of case files in ``tests/cases/``, written by ``tests/gen_cases.py``
from the model, so the testbench itself holds no knowledge of trigger formats, register
addresses or expected samples.

Testbench
---------

The clocks run at their real periods. clk_core (1.0 ns) and clk_cfg (2.0 ns) come from one
process, so every clk_cfg rising edge falls on a clk_core rising edge. clk_mac (2.5 ns) and
clk_tx (12.5 ns) run free at odd phases to the core. The testbench also plays the RF timing
unit, so ``tx_sample_count`` advances by one on every clk_tx edge and can be preset by the case
(to test the wrap). scan_en and scan_mode stay at 0.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Job
   * - AXI4-Lite master
     - one access at a time on clk_cfg: the boot load of the twiddle table, both descriptor programs and the registers, then the accesses of the case, each with its expected response and read data; a write can send its data a set number of cycles ahead of its address
   * - MAC driver
     - sends each trigger packet (RX vector word, MPDU with FCS) when the case asks, answers ``mac_req_valid`` at once or after a set number of cycles, and sends the PSDU packet that the case armed for it, with optional idle words and one long stall; it respects ``mac_tready`` throughout. While ``mac_req_ready`` is held low, ``mac_req_valid`` and ``mac_req_bytes`` must not change
   * - RF monitor
     - samples ``tx_valid``, ``tx_i`` and ``tx_q`` on each clk_tx edge, as a downstream flop would, and checks every sample, the port count of the first one and the absence of gaps against the expected responses in order
   * - status monitor
     - checks each ``mac_status_valid`` pulse against the expected codes in order
   * - interrupt check
     - compares ``cfg_irq`` at a clk_cfg edge with the level that the case expects
   * - reset checks
     - per domain, the ready and valid outputs must be low 1 ps after the reset pin falls and at every edge while it is low; no handshake may complete during the reset
   * - AXI counts
     - every accepted write gets exactly one response and every accepted read exactly one data beat, counted from the last clk_cfg reset
   * - watchdog
     - ends the run with BENCH FAIL when it runs past the time set by the case

The port count of a sample is the value on ``tx_sample_count`` in the clk_tx cycle in which the
sample is on ``tx_i`` and ``tx_q`` with ``tx_valid`` high. The first sample of a response must
come at the count that the interface specification gives (section First sample).

A run passes when its last line is ``BENCH PASS``. Every failed check prints a line with
``BENCH FAIL``, the simulation time and what differed, for a sample its index, the expected and
the received I and Q. After 20 such lines the run stops.

Case files
----------

``python3 tests/gen_cases.py`` rewrites every folder, and ``python3 tests/gen_cases.py NAME``
one run. Each folder holds three files, read with ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content
   * - ``script.hex``
     - the steps of the run, 160 bits each: an 8-bit operation and five arguments (register access, wait for a time or a sample count, send a trigger, arm a PSDU, expect a response or status, pulse a reset, print a figure)
   * - ``mac.hex``
     - MAC stream words, ``{last, keep[7:0], data[63:0]}``
   * - ``samples.hex``
     - expected samples, ``{I[11:0], Q[11:0]}``, all responses of the run one after the other

The expected samples come from ``uls_model.ppdu``, which chains the unit models as the block
chains the units: the parser model reads the trigger packet, the parameter model gives the PPDU
parameters, the sequencer model the job list and release count, the signal encoder model the SIG
bits, the LDPC model the coded bits, the mapper model the frequency points of each symbol, the
FFT model the time samples, and the output model the rotation, rounding and readout order. The
PSDU bytes are random from a fixed seed.

Runs
----

The twelve runs share one build and must take under 40 s together. The workload run prints
the three figures of the specification from the performance registers, and fails if one is
over its limit.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it checks
     - Review rows
   * - ``workload``
     - EHT TB PPDU on RU996 at EHT-MCS 13 (4096-QAM, rate 5/6, 1,944-bit codewords), four data symbols, every sample, the first-sample count and no gap; prints ``FIGURE transform_cycles``, ``FIGURE fill_cycles`` and ``FIGURE turnaround_cycles``
     - R-1, R-9, P-1
   * - ``variants``
     - an EHT trigger on RU484 with 4x LTFs and 3.2 us GI, then an HE trigger on RU996 at HE-MCS 11 with 2x LTFs and 1.6 us GI, with no table reload between them; then 4x HE-LTFs on the third RU242 (positive tones), HE-MCS 9 and EHT-MCS 7 with pre-FEC padding factors 2, 3 and 1, and last an EHT-MCS 13 response on RU996 at TX_GAIN 0xFFFF, which saturates the mapper, the transform and the 12-bit rounding
     - R-2, S-1, P-1
   * - ``small_rus``
     - RU26, RU52 and RU106 at low MCS, HE and EHT, with the TX latency and SIFS registers changed between responses, so the first sample is checked at two release values; then three responses with the LDPC extra symbol segment and padding factors 4, 1 and 3 (HE-MCS 10 on RU26, which repeats coded bits, HE-MCS 8, and EHT-MCS 12 with PE disambiguity)
     - R-9, S-1
   * - ``eight_ltfs``
     - EHT TB PPDU on RU996 at EHT-MCS 13 with eight 1x LTFs, prints the figures and ``FIGURE slack_cycles`` (least readout slack), which must be positive. That figure is the FIFO reserve. The least transform slack of this run is measured by the own transform-slack check (Project checks, section Results), 2,116 core cycles against the 2,102 of the set hand-off model
     - R-1, S-2
   * - ``rejects``
     - no AID match, bad FCS and an unsupported trigger (DCM) each give their status and no PSDU request or sample; triggers for another station whose last word holds 1 to 8 bytes; a wrong Frame Control, a non-Basic type, a short MPDU, an EHT trigger without its Special User Info field, a partial middle word and a 1,024-word packet; every unsupported reason, with our User Info field moved through the four offsets within a word; an unsupported trigger and a broken one whose verdict lands in the core cycle in which the parameters of the first are done, so the status queue takes both outcomes at once; a trigger while disabled; then a trigger answered at maximum power with three fields ahead of ours, during which a second trigger gets the busy status and a reject does not disturb it. TX_POWER, the counters, their clear, IRQ_STATUS with its write-one-to-clear, IRQ_ENABLE and ``cfg_irq`` are checked at the end
     -
   * - ``wrap_and_late``
     - end-of-frame time 0xFFFF_FC18, so the release count wraps, answered on time; an RX vector 1,400 samples old is dropped as late with its PSDU drained and leaves PERF_SLACK at 0xFFFF; a second late trigger on RU26 with UL Length 3064 (282 data symbols) asks for its full 421-byte PSDU, which is drained, so the symbol count of a long PPDU is checked without sending it; a third late trigger, on a program of two one-sample sets ahead of an L-LTF, is dropped after its second set has started its readout and must also leave PERF_SLACK at 0xFFFF; a last trigger is answered on time. The first and last responses saturate TX_POWER at 126 and -128, and COUNT_LATE reads 3
     - R-3, R-6
   * - ``stall``
     - a 30 us pause of the MAC in mid-PSDU after release ends the PPDU as an underrun (samples up to the end must match), the PSDU is drained, and the next trigger, whose request the MAC takes only after 40 cycles and whose PSDU has an idle word after every three and meets the block's own backpressure, is answered sample for sample
     - R-6
   * - ``axi_tables``
     - descriptor low then high words read back, a lone low-word write, partial strobes, twiddle read-back, every configuration register written through single byte lanes and read back, writes to read-only and unmapped addresses (SLVERR), writes with the data ahead of the address and the reverse, the performance registers cleared, twiddle and descriptor accesses while a response is being transformed, which must still match sample for sample, and an HE program with a field code above 8, which ends its response with the program status (0x07)
     - R-10
   * - ``reset_core``
     - a 3 ns core reset between two clk_tx edges while a response waits for its release loses it with no status and no sample; table accesses during a core reset answer SLVERR; a core reset on an accepted descriptor write gets exactly one response (an OKAY one is read back); a table access in the first cycle after a core reset; then a trigger answered sample for sample
     - R-4, R-5, S-4, S-5
   * - ``reset_cfg``
     - a clk_cfg reset 700 ps after an edge with a write in flight during a response; the register must read its reset value afterwards; a write in the first cycle after a second reset is answered OKAY and read back; then the registers are loaded again and a trigger is answered
     - R-5
   * - ``reset_mac``
     - a clk_mac reset while a short PSDU stalls in mid-packet ends the response with the flushed status (0x04) and no sample, then a trigger offered in the first cycle after a second reset is answered sample for sample
     - R-5, S-3
   * - ``reset_tx``
     - a clk_tx reset 4.3 ns after an edge in the middle of a PPDU drops ``tx_valid`` at once and is reported as aborted (0x03), the samples up to the reset must match, and the next trigger is answered on time
     - R-5, R-6

The status codes are those of the sequencer specification (section Outcomes), and the reset
outcomes those of the interface specification (section Resets). A clk_cfg reset returns the
configuration registers to their reset values in the middle of a response, which the
specifications do not follow further, so ``reset_cfg`` accepts any prefix of that response and
ignores the statuses until the registers have been loaded again.

Coverage and mutants
--------------------

Coverage and mutants are run from the same twelve runs with
``signoff run signoff/nukus_uls.toml --only coverage,mutants``. Four generated modules are left
out of line and branch coverage by ``[[coverage.exclude]]`` entries in
``signoff/nukus_uls.toml``, because each of their lines is one entry of a constant table:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Why it is left out
   * - ``uls_ldpc_table``
     - the prototype matrices of the twelve LDPC codes, printed by ``model/gen_ldpc_table.py``.
       ``python3 model/uls_model/ldpc.py`` encodes random words with every code and checks
       H c = 0, so every entry is checked there. A run reaches only the rows of the codes it uses.
   * - ``uls_mapper_ru_rom``
     - the 68 RUs of each 80 MHz tone plan, printed by ``model/uls_model/tables.py`` after its
       plan check (tone and pilot counts, no overlap, every RU inside RU996).
   * - ``uls_mapper_pilot_rom``
     - the pilot positions of every RU, printed from the same checked plans.
   * - ``uls_mapper_amp_rom``
     - the tone amplitudes by field, RU size, LTF type and modulation, printed from the amplitude
       rule that the model applies itself.

The other generated tables (HE, legacy, polarity and phasor ROMs) are small enough to stay in.
The bars are 90% of lines and of branches, 26 of 30 drawn mutants and 14 of 20 control mutants.

The figures below come from three runs of the function checks. The first run is the bench's
first one with coverage and mutants. The other two are
``signoff run signoff/nukus_uls.toml --only bench,coverage,mutants -j 3`` on the default draw,
at commit cbd4b24 (before the cases for mutants 19 and 109) and at commit 72fd691 (with them).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - First run
     - cbd4b24
     - 72fd691
   * - lines
     - 65% (tables included)
     - 99.1% (4,714 of 4,756)
     - 99.2% (4,716 of 4,756)
   * - branches
     - 66% (tables included)
     - 97.3% (1,496 of 1,538)
     - 97.3% (1,497 of 1,538)
   * - mutants, all
     - 21 of 30
     - 26 of 30
     - 27 of 30
   * - mutants, control
     - 14 of 20
     - 16 of 20
     - 17 of 20
   * - simulation time of the twelve runs
     -
     - 13.6 s
     - 13.6 s

The lines still missed need stimulus that no run has:

- The LDPC encoder's repetition wraps into the parity bits only when a codeword repeats more
  bits than it carries data. A search of the parameter model over every RU, MCS, GI, padding
  factor and extra symbol segment up to six data symbols found no such trigger, so that path
  (and mutant 96 of the default draw) stays unreached. The codes of 648 bits at rate 2/3 and
  1,296 bits at rates 2/3 and 5/6 are not used by any run, and the 1,944-bit code at rate 1/2
  only by the late response of ``wrap_and_late``, whose coded bits are never sent.
- In the parameter unit, the longer codeword at the 648-bit and 1,296-bit thresholds, the
  branch up to 2,592 bits, a codeword with no shortening, a start while the unit is busy,
  HE-LTF counts of four and six, and an HE scrambler seed whose low seven bits are 0.
- A trigger packet of the RX vector word alone, a status raised while the previous one is
  still crossing into clk_mac, a MAC flush while the PPDU parameters are computed, and a core
  reset that falls inside a table access after the access has started.
- The sequencer's GI code 0 and LTF-type lengths on 256-point descriptors, which the default
  programs never ask for, and a zero symbol count.
- The output unit's link states after a core reset in the middle of a flush, a one-sample set,
  and the mapper's cycle counter saturation and unused state codes.
- ``scan_mode`` high in ``uls_reset_sync``, which is outside functional mode.

Two survivors of the cbd4b24 run now have cases in the testbench. Mutant 19 (no room for a
second status in one cycle) is caught by ``rejects``, which sends a broken trigger so that its
verdict lands in the core cycle in which the parameters of an unsupported trigger are done. We
found the wait that does this (353 to 355 ns with this testbench's clock phases) by simulation,
so a change of timing can lose the coincidence without failing. The queue's two-entry push would
then be back in ``coverage/uncovered.txt``. Mutant 109 (a slack report at the end of a late
response) is caught by ``wrap_and_late``, whose third late response runs two one-sample sets
first, so a slack has been measured when the release is found late. Its release lies about 45
samples after the second set starts and 40 before the third would, as simulated.

The six that survive the 72fd691 run change nothing at the ports for any legal stimulus. Three
of them break behaviour that a unit specification states, and the unit testbenches check that
behaviour with references into the unit. The top-level testbench cannot carry such checks,
because sign-off's design check fails a bench that reaches inside the design. The other three
cannot be caught by any test.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Mutant
     - Why no run of the top-level testbench catches it
     - Test that catches it
   * - 14
     - Without its reset term, the gate of set 1 is open in every cycle out of reset. The bank
       registers hold their values without a request, so the extra edges only cost power. In a
       core reset the request register still opens the gate for the edge that clears a set in
       use, and an idle set already holds its reset values.
     - IFFT unit testbench: every set's gate is open while ``rst_n`` is low and gives no edge
       after two idle cycles (IFFT specification, section Clock gating)
   * - 21
     - The timer takes the release count from ``release_hold``, which the output unit loads only
       in READ_IDLE. Every way into READ_IDLE (end of a response, abort, lost link, core reset)
       lowers ``release_request`` in the same core cycle in which it raises ``flush_request``,
       and both cross in one ``uls_sync``. The timer is therefore back in TX_IDLE at the clk_tx
       edge at which the request falls, and the extra loads take the value already held.
       ``release_value`` equals the RTL's in every cycle.
     - none can exist
   * - 28
     - The inverted acknowledge lets ``psdu_req_busy`` fall one core cycle after a request. That
       matters only for a second request raised before the MAC has taken the first. The
       sequencer raises a request only for a new trigger, and the MAC sends nothing between a
       request and its PSDU (Interface, section MAC stream). The next trigger's parse and
       parameters take hundreds of core cycles, and the acknowledge is back within a few.
     - front unit testbench: ``psdu_req_busy`` stays high while the MAC holds
       ``mac_req_ready`` low, and a second request pulse is ignored (MAC interface
       specification, section PSDU request)
   * - 91
     - The polarity index is loaded in every SCALE step instead of step 0 only. The job register
       that it is computed from changes only in IDLE, so every load stores the same value and the
       register equals the RTL's in every cycle.
     - none can exist
   * - 96
     - The arm clears ``repeat_in_parity`` as the repetition starts. That matters only after a
       repetition has wrapped into the parity bits, which needs a codeword that repeats more bits
       than it carries data. The search of the parameter model above found no such trigger, and
       the testbench can only send triggers.
     - none for a legal trigger, as far as the search goes (six data symbols)
   * - 104
     - ``rd_data`` loads in every cycle and takes 0 without a read. The output unit takes
       ``rd_data`` exactly four cycles after ``rd_en``, when it holds the read word either way.
     - IFFT unit testbench: ``rd_data`` changes only in the cycle in which a read is due (IFFT
       specification, section Readout port)

We applied each mutant by hand to a copy of the RTL and ran the tests named above on it. The
unit tests for 14, 28 and 104, the output unit test's check that a late drop gives no
``perf_slack_valid`` (for 109), and the new cases of ``rejects`` (for 19) and ``wrap_and_late``
(for 109) each failed on their mutant, and the unit tests for 28, 104 and 109 and both runs had
passed on it before the change. Every one passes on the RTL. For mutant 28 the copy inverts
the D input of the synchronizer bit rather than its Q output, which is the same after two
edges. The check for mutant 14 was already in the IFFT unit testbench.

Open items
----------

- What a response in flight does when the configuration registers return to their reset
  values under it (a clk_cfg reset) is not stated, so ``reset_cfg`` checks it loosely.
- The case generator takes the first-sample count from the interface specification and warns
  when the sequencer and output models together give another count.
- The figures come from the performance registers, which keep maxima since the last clear. A
  figure still at its reset value fails the run.
- ``cfg_irq`` is compared at chosen points in ``rejects``, not in every cycle.
- A second draw (``--seed 2``, at commit 72fd691) catches 26 of 30 mutants and 13 of 20 control
  mutants, one short of the control bar. Its survivors are 3, 6, 11 and 31 over all modules and
  92, 94, 105, 106, 107, 108 and 109 in control logic, in that draw's numbering. They have not
  been analysed, and sign-off judges only the default draw.
