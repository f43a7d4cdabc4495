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
(to test the wrap). scan_en stays at 0, and scan_mode is raised only around the last core
reset of ``reset_core``.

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
     - for the clk_cfg, clk_mac and clk_tx resets, the domain's ready and valid outputs must be low 1 ps after the reset pin falls, and no handshake may complete while the pin is low; ``mac_tready`` through a core reset is checked by ``tests/unit/reset`` (MAC interface specification, section Verification), not here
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

Verilator, which sign-off uses for the bench and for its gate-level runs, has two states, so the
testbench never uses X as a marker. An AXI access that a clk_cfg reset cuts off is flagged by
its own bit, and the script memory is filled with ones before the case is read, so a step past
the end of the file fails as missing. Up to commit 81fc44a the access tasks returned an X
response for a cut-off access. Verilator turns that X into a pattern drawn from its seed, and the
bench took it for the slave's answer. Over seeds 1 to 12, ``reset_cfg`` failed on five of them
(``write to 0x008 answered 1`` or ``3``), and a copy of the case that does not allow that write
to be cut off passed on four of six. Sign-off's runs use seed 1, on which both passed. A script
without its end step passed too, because unwritten steps read as 0, the end step's code. With
the flag, all twelve runs pass on seeds 1 to 10, the copy of ``reset_cfg`` fails on seeds 1 to 6
with ``write to 0x008 abandoned``, and the script without its end step fails with ``script step
321 is missing``.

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
     - the steps of the run, 160 bits each: an 8-bit operation and five arguments (register access, wait for a time or a sample count, send a trigger, arm a PSDU, expect a response or status, pulse a reset, set scan_mode, print a figure)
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
     - EHT TB PPDU on RU996 at EHT-MCS 13 with eight 1x LTFs, prints the figures and ``FIGURE slack_cycles`` (least readout slack), which must be positive. That figure is the FIFO reserve. Each performance register is then written while it holds its figure and must read its reset value. The least transform slack of this run is measured by the own transform-slack check (Project checks, section Results), 2,116 core cycles against the 2,102 of the set hand-off model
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
     - a 3 ns core reset between two clk_tx edges while a response waits for its release loses it with no status and no sample (its two 1,296-bit codewords leave the LDPC encoder partway through its table); table accesses during a core reset answer SLVERR; a core reset on an accepted descriptor write gets exactly one response (an OKAY one is read back); a table access in the first cycle after a core reset; then a trigger answered sample for sample; last, a core reset with scan_mode high, which bypasses the reset synchronizers, must still clear COUNT_RESPONSE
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
outcomes those of the interface specification (section Resets). A clk_cfg reset in the middle of
a response leaves that response the configuration that it took (interface specification, section
Registers), which the control unit test checks exactly (Sequencer specification, section
Verification). ``reset_cfg`` checks it loosely, accepting any prefix of that response and
ignoring the statuses until the registers have been loaded again. ``wrap_and_late`` and
``axi_tables`` each load one program that is not well-formed in the sense of the sequencer
specification (section Descriptor format). Both responses end with a drain, as late and as a
program error, so their PSDUs leave the MAC stream.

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

The figures below come from four runs of the function checks. The first run is the bench's
first one with coverage and mutants. The next two are
``signoff run signoff/nukus_uls.toml --only bench,coverage,mutants -j 3`` on the default draw,
at commit cbd4b24 (before the cases for mutants 19 and 109) and at commit 72fd691 (with them).
The last is the sign-off function checks on commit 56aca6b (lock, design, bench, coverage and
mutants on the default draw). That run proved mutants 16 and 107 of the draw equivalent and left
them out of the two counts. Its bench figures are transform 5,146, fill 1,350, turnaround 1,535
and slack 200 cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - First run
     - cbd4b24
     - 72fd691
     - 56aca6b
   * - lines
     - 65% (tables included)
     - 99.1% (4,714 of 4,756)
     - 99.2% (4,716 of 4,756)
     - 99.2% (4,777 of 4,816)
   * - branches
     - 66% (tables included)
     - 97.3% (1,496 of 1,538)
     - 97.3% (1,497 of 1,538)
     - 97.5% (1,536 of 1,575)
   * - mutants, all
     - 21 of 30
     - 26 of 30
     - 27 of 30
     - 28 of 30
   * - mutants, control
     - 14 of 20
     - 16 of 20
     - 17 of 20
     - 17 of 20
   * - simulation time of the twelve runs
     -
     - 13.6 s
     - 13.6 s
     - 22.4 s

The lines that the 56aca6b run still misses need stimulus that no run has:

- The LDPC encoder's repetition wraps into the parity bits only when a codeword repeats more bits
  than it carries data. ``scripts/repetition_search.py`` runs the parameter model over every
  trigger that the parameter unit accepts: HE and EHT, every RU size, every accepted MCS, GI and
  LTF type and LTF count, both PE Disambiguity values, all four pre-FEC padding factors, both
  values of the LDPC extra symbol segment and every UL Length from 0 to 4,095 (up to 377 data
  symbols). RU position and UL Lengths that give the same N_SYM are taken once each, because the
  LDPC figures do not depend on them. Of its 13,584,480 parameter sets, 13,526,880 are accepted
  and 3,401,889 repeat, and in none does a codeword's repetition reach the end of its data bits.
  The closest repeats 30 bits of a codeword with 234 data bits (for example HE RU242 at MCS 1 with
  two data symbols). ``repeat_in_parity`` is therefore never set by a legal trigger, so the path
  (and mutant 96 of the default draw) stays unreached (run record Repetition search). The codes of
  648 bits at rate 2/3 and 1,296 bits at rates 2/3 and 5/6 are not used by any run, and the
  1,944-bit code at rate 1/2 only by the late response of ``wrap_and_late``, whose coded bits
  are never sent.
- In the parameter unit, the longer codeword of each row of IEEE Std 802.11-2020, Table 19-16
  that has a margin (1,296 bits up to 648, 1,944 bits up to 1,296, and two 1,944-bit codewords
  up to 2,592). A TB PPDU's N_pld fills N_avbits,init at the code rate, so no trigger meets a
  margin, and the parameter unit test forces N_pld to reach these arms (PPDU parameter
  specification, section Model and tests). ``reset_core`` takes the arm with two 1,296-bit
  codewords. Also missed are the information length of the 1,296-bit code at rate 2/3, a start
  while the unit is busy, HE-LTF counts of four and six, and an HE scrambler seed whose low
  seven bits are 0.
- A trigger packet of the RX vector word alone, a status raised while the previous one is
  still crossing into clk_mac, a MAC flush while the PPDU parameters are computed, a drain that
  reaches the parser before the head of its PSDU, and a core reset that falls inside a table
  access after the access has started.
- The sequencer's GI code 0 and LTF-type lengths on 256-point descriptors, which the default
  programs never ask for, and a zero symbol count.
- The output unit's link states after a core reset in the middle of a flush, a response whose
  first sample is its last, and in the mapper a SIG job that waits for its symbol, the polarity
  index fold, the cycle counter saturation and unused state codes.

Two survivors of the cbd4b24 run now have cases in the testbench. Mutant 19 (no room for a
second status in one cycle) is caught by ``rejects``, which sends a broken trigger so that its
verdict lands in the core cycle in which the parameters of an unsupported trigger are done. We
found the wait that does this (353 to 355 ns with this testbench's clock phases) by simulation,
so a change of timing can lose the coincidence without failing. The queue's two-entry push would
then be back in ``coverage/uncovered.txt``. Mutant 109 (a slack report at the end of a late
response) is caught by ``wrap_and_late``, whose third late response runs two one-sample sets
first, so a slack has been measured when the release is found late. Its release lies about 45
samples after the second set starts and 40 before the third would, as simulated.

The five that survive the sign-off function checks on commit 56aca6b change nothing at the ports
for any legal stimulus. Two of them break behaviour that a unit specification states, and the
unit testbenches check that behaviour with references into the unit. The top-level testbench
cannot carry such checks, because sign-off's design check fails a bench that reaches inside the
design. The other three cannot be caught by any test.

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
   * - 91
     - The polarity index is loaded in every SCALE step instead of step 0 only. The job register
       that it is computed from changes only in IDLE, so every load stores the same value and the
       register equals the RTL's in every cycle.
     - none can exist
   * - 96
     - The arm clears ``repeat_in_parity`` as the repetition starts. That matters only once the
       flag has been set, which needs a codeword whose repetition reads all of its data bits.
       The search of the parameter model above covers every trigger that the parameter unit
       accepts and finds no such codeword, and the testbench can only send triggers. The search
       runs the model, which matches the RTL on the 63 triggers of the parameter unit test.
     - none can exist
   * - 104
     - ``rd_data`` loads in every cycle and takes 0 without a read. The output unit takes
       ``rd_data`` exactly four cycles after ``rd_en``, when it holds the read word either way.
     - IFFT unit testbench: ``rd_data`` changes only in the cycle in which a read is due (IFFT
       specification, section Readout port)

Mutant 28 (the acknowledge of the PSDU request inverted at its synchronizer) survived the
72fd691 run, and the front unit testbench caught it there (``psdu_req_busy`` must stay high while
the MAC holds ``mac_req_ready`` low). On commit 56aca6b the top-level testbench catches it in
``reset_tx``. ``psdu_req_busy`` falls only when the acknowledge matches the request and the PSDU
head has reached the parser. The acknowledge arrives first, so with the mutant the flag stays
high after the first request, the next answered trigger's request never leaves, and that
response underruns.

We applied each mutant by hand to a copy of the RTL and ran the tests named above on it. The
unit tests for 14, 28 and 104, the output unit test's check that a late drop gives no
``perf_slack_valid`` (for 109), and the new cases of ``rejects`` (for 19) and ``wrap_and_late``
(for 109) each failed on their mutant, and the unit tests for 28, 104 and 109 and both runs had
passed on it before the change. Every one passes on the RTL. For mutant 28 the copy inverts
the D input of the synchronizer bit rather than its Q output, which is the same after two
edges. The check for mutant 14 was already in the IFFT unit testbench.

A second draw
~~~~~~~~~~~~~

Sign-off judges the default draw, and ``--seed 2`` draws another 50 mutants from the same RTL,
which shows how much the bars rest on one draw. We ran
``signoff run signoff/nukus_uls.toml --only lock,design,bench,coverage,mutants -j 4`` with
``--seed 2`` at commit 5415f8d, before the changes below, and at commit d7059cd, with them, and
the default draw again at d7059cd. The bench figures were the same in all three runs
(transform 5,146, fill 1,350, turnaround 1,535 and slack 200 cycles). Both draws were run again
at commit ed9996a, after the bench change for two-state simulation (section Testbench), with
``-j 3`` and their own ``--out``, and gave the figures of d7059cd with the same survivors and the
same bench figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - seed 2, 5415f8d
     - seed 2, d7059cd
     - default, d7059cd
   * - lines
     - 99.2% (4,716 of 4,756)
     - 99.2% (4,719 of 4,756)
     - 99.2% (4,719 of 4,756)
   * - branches
     - 97.3% (1,497 of 1,538)
     - 97.5% (1,500 of 1,538)
     - 97.5% (1,500 of 1,538)
   * - mutants, all
     - 26 of 30
     - 28 of 30
     - 27 of 30
   * - mutants, control
     - 13 of 20
     - 14 of 20
     - 17 of 20
   * - simulation time of the twelve runs
     - 19.2 s
     - 17.0 s
     - 15.3 s

The seed-2 numbers below are that draw's own, and some equal numbers of the default draw for
other mutants. Where the change that sign-off prints names a case item or an ``if`` that shares
its line with others, the table gives the cell that the mutated netlist
(``mutants/mutated.v`` of the run) actually changes.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Mutant
     - Why no run of the top-level testbench caught it
     - Test that catches it
   * - 3
     - The output unit's pipeline valid bits are never cleared, so after a flush the bits of the
       dropped samples shift out over up to eight cycles. A FIFO write also needs ``link_run``,
       and after every flush or core reset the link stays down for at least 64 core cycles, so
       the bits are gone before any write can use them. Only the datapath clock gate stays open
       for those cycles.
     - output unit testbench, run ``abort``: no edge of the datapath clock in the 60 core cycles
       after ``ppdu_abort`` (Output unit specification, section Latency)
   * - 6
     - With scan_mode high the core reset synchronizer passes a constant 1 instead of the pin, so a
       core reset in scan mode does nothing. In functional mode nothing changes, and no run
       raised scan_mode.
     - ``reset_core``: a core reset with scan_mode high must clear COUNT_RESPONSE
       (Specification, section Modes, and Interface, section Resets)
   * - 11
     - The write decode's compare for PERF_TRANSFORM (one of the four words of the item that the
       note names) is changed, so a write there is answered OKAY but clears nothing.
       ``axi_tables`` wrote the performance registers only before any response, when each
       already held its reset value.
     - ``eight_ltfs``: each performance register is written while it holds its figure and must
       read its reset value (Interface, section Registers)
   * - 31
     - The compare that keeps the longest transform reads bit 1 of ``transform_max`` as 1. Every
       1,024-point transform takes exactly 5,146 cycles (IFFT specification, section Engine
       pipeline), which is 0x141A with bit 1 already set, and 256-point transforms report
       nothing. ``transform_max`` therefore holds only 0 or 5,146, and from 0 the compare
       against 2 still takes 5,146.
     - none can exist
   * - 92
     - A core reset or ``ppdu_start`` no longer clears the LDPC encoder's table position and
       its held block, and only ``ppdu_abort`` does. A response sent in full leaves both at
       zero, and every other outcome ends with ``ppdu_abort``, so only a core reset in
       mid-codeword shows it. The core reset of ``reset_core`` fell after the small response's
       one codeword had been encoded.
     - ``reset_core``: the lost response has two 1,296-bit codewords, so the encoder is partway
       through its table at the reset, and the trigger answered afterwards fails from its first
       data sample on (Interface, section Resets)
   * - 94
     - ``psdu_req_bytes`` takes ``ppdu.psdu_bytes`` in every cycle, not only when the parameters
       are done. ``uls_ppdu_params`` changes ``ppdu`` only in the cycle before ``done``, and a new
       run starts only from IDLE, after the pending request has been dropped. The MAC interface
       takes ``psdu_req_bytes`` only with ``psdu_req_valid``, which comes between ``done`` and
       the next start, when both hold the same value.
     - none can exist
   * - 105
     - The chip enable of bank 2 of set 2 is high in every cycle in which its set is clocked.
       The extra reads load the bank's read register, but the engine and the readout each take
       that register only in the cycle after their own read, so no output changes.
     - IFFT unit testbench: a bank's chip enable follows a request to that bank by one cycle and
       is low otherwise (IFFT specification, section Clock gating)
   * - 106
     - ``window_hold`` leaves out the three cycles in which a window access is under way, so a
       transform can start up to three cycles early. Every twiddle read-back and every sample
       stayed right in all twelve runs, because the window's read data is taken before the
       engine's first twiddle read and the readout waits for the release.
     - IFFT unit testbench: no transform starts between a window request and its ``twd_ack``
       (IFFT specification, section Twiddle window and the engine). The older check that a
       window access during a transform waits for the engine already failed on it.
   * - 107
     - The signal encoder assembles the field shown in the cycle before a request instead of the
       one in the request cycle. The sequencer sets the field several cycles ahead of each
       request and holds the trigger and the BSS colour for the whole response, so the field
       and its contents in the cycle before a request are those of the request cycle.
     - control unit test, signal encoder testbench: every SIG symbol with another field shown
       around its request (Signal encoder specification, sections Operation and Model and
       checks)
   * - 108
     - Bit 7 of COUNT_RESPONSE can never be set, which shows only after 128 responses between
       clears. No run has more than six responses, and we did not add one of 128 to the
       twelve runs and their 40 s.
     - register unit testbench: 300 more events on every counter, each then read past 255
       (Interface, section Registers)
   * - 109
     - The timer's TX_SEND branch for ``tx_valid_q`` (the note names the ``if`` inside it) is
       taken in every state, so ``tx_valid_q`` follows ``read_en``. In TX_WAIT ``read_en``
       equals ``started``, in TX_END it is 0, and TX_IDLE is reached only through the branch
       that clears ``tx_valid_q``, so the register equals the RTL's in every cycle.
     - none can exist

We applied 3, 6, 11, 92, 105, 106, 107 and 108 by hand to a copy of the RTL and ran the new
tests on it. Each new test failed on its mutant and passes on the RTL. For 6 and 105 the copy
changes only the instance that the draw names (``u_reset_core``, and bank 2 of set 2 through a
parameter), and for 11 it leaves PERF_TRANSFORM out of the write action. Before the change,
the bench runs passed on 6, 11 and 92, and the unit tests on 3, 105 and 108, while the IFFT
unit test already failed on 106. The rerun at d7059cd confirms that the bench now catches 6,
11 and 92 of the draw itself. The eight that remain are caught only by unit testbenches, which
sign-off's draw does not run, or cannot be caught at all.

Open items
----------

- The case generator takes the first-sample count from the interface specification and warns
  when the sequencer and output models together give another count.
- The figures come from the performance registers, which keep maxima since the last clear. A
  figure still at its reset value fails the run.
- ``cfg_irq`` is compared at chosen points in ``rejects``, not in every cycle.
- The ``--seed 2`` draw catches 28 of 30 mutants and 14 of 20 control mutants at commit d7059cd,
  exactly at the control bar, so one more survivor in control logic would take it under. Of its
  eight survivors, 31, 94 and 109 are equivalent in every reachable cycle, and 3, 105, 106, 107
  and 108 are caught only by unit testbenches, which sign-off's draw does not run. That draw
  has not been run on commit 56aca6b. The default draw, which sign-off judges, catches 28 of 30
  and 17 of 20 there, with the five survivors above.
- The last step of ``reset_core`` raises scan_mode with the functional clocks running and
  scan_en at 0. Sign-off's gate-level simulation ran it on the synthesized and final netlists
  of flow run 20 at commit 03bac1c and passed (24 of 24).
- The reset benches of ``tests/unit/reset`` (part of ``make test``, MAC interface and Registers
  specifications, sections Verification) leave two hand-made mutants of ``uls_mac_if`` alive.
  With ``core_hold`` taken out of ``mac_busy``, the gate of ``mac_tready`` alone still keeps the
  MAC from handing over a word during a core reset. With the write pointer cleared whenever the
  MAC half is busy rather than only while the core half is held, the pointer would have to
  arrive a full clk_mac cycle behind the flush bit to show, because with registered resets the
  flush bit leads it by that much, and the benches delay a bit by 0.2 or 0.6 ns only.
- Of nine hand-made mutants of the parser lines that bind the PSDU to its request, the front
  unit test catches all nine and the top-level testbench only two. The cases that tell the
  others apart are the front unit test's directed binding cases (MAC interface specification,
  section Verification), and no run of the top-level testbench drains a PSDU before its head
  has reached the parser.
