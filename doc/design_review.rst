Design review
=============

The plan was reviewed before design work by reading it against the requirements and working
concrete cases through it. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Rows R-1 to R-12 are the plan's review,
rows S-1 to S-5 a second reading of the plan, rows P-1 to P-12 were found while the design
was built, rows P-13 to P-19 in release 1.2, and rows P-20 and P-21 in the layout of their repairs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R-1
     - Lock-step set rotation gives the HE-STF transform (5,200 cycles) only the 4,000 cycles of HE-SIG-A2's readout, and each 1x LTF is 400 cycles short.
     - serious
     - Each set moves on when its own work ends. The engine takes the oldest filled set and the readout the oldest transformed one.
     - set hand-off check of the IFFT model over every field sequence (least slack 2,102 cycles, and a failure for lock-step rotation); bench runs ``workload`` and ``eight_ltfs``
   * - R-2
     - An EHT trigger followed by an HE trigger gets the wrong field sequence and scrambler, because firmware can't reload the table inside SIFS.
     - serious
     - The parser reports the variant, the sequencer starts at that variant's program base, and the scrambler has both polynomials.
     - bench run ``variants`` (EHT then HE triggers back to back, every sample checked)
   * - R-3
     - An unsigned release compare drops a response 702 samples early at the sample-count wrap, and an equality compare hangs on a late release count.
     - serious
     - The timer uses the signed 32-bit difference, and a count already due on arrival is a late drop.
     - bench run ``wrap_and_late`` (end-of-frame time 0xFFFF_FC18, then a late RX vector followed by a trigger answered on time)
   * - R-4
     - A unit clock gate whose enable resets to 0 hides the synchronous reset, so the IFFT set pointer keeps a random value.
     - serious
     - Every gate is open while its domain's reset is asserted, and a reset lasts at least three cycles.
     - bench run ``reset_core`` (core reset before release, then a trigger checked sample by sample). sign-off gatesim on the synthesized and final netlists of flow run 7, from three random starts and from all ones. The IFFT unit testbench checks that every set's gate is open while reset is asserted and fails on mutant 14 of the default draw (the reset term of set 1's gate). Open: sign-off still lists that mutant as a survivor, because no port shows it and its bench may not look inside the design (Verification, section Coverage and mutants)
   * - R-5
     - A port accepts one transfer after its reset asserts (cfg_awready, mac_tready), and table writes during a core reset are answered OKAY and lost.
     - serious
     - Every ready and valid output is gated by its domain's reset from the assertion on, and the table windows hold off during a core reset.
     - bench runs ``reset_core``, ``reset_cfg``, ``reset_mac`` and ``reset_tx`` (each reset alone at a sub-cycle offset with a transfer pending, every write answered OKAY read back). Up to commit 81fc44a the bench marked an access cut off by the reset with an X response, which Verilator turns into a random value, so a cut-off write went unflagged on some seeds; since commit ed9996a a flag of its own marks it, and a copy of ``reset_cfg`` that forbids the cut-off fails on every seed tried (Verification, section Testbench)
   * - R-6
     - A payload stall after release empties the output FIFO and splits the PPDU on air, and an undrained PSDU blocks the next trigger.
     - serious
     - A set not ready when due is an underrun that ends and flags the PPDU, and the PSDU is drained to its tlast.
     - bench runs ``stall`` and ``reset_tx`` (payload stall after release, underrun flagged, then a trigger answered on time)
   * - R-7
     - clk_scan sees about 200 ps of skew between the four trees in shift mode.
     - serious
     - All four trees are balanced to one insertion target within 80 ps and under 350 ps, with root delay on clk_mac and clk_tx.
     - ``scripts/tree_report.tcl`` in both modes at SS, TT and FF on the final database of flow run 7 with its extraction (clk_scan 59.9 ps of skew at SS, 316.4 ps insertion at worst), and sign-off slack in shift mode at every corner (hold met)
   * - R-8
     - With 14 um channels the IFFT macro rows leave rows without taps, and the macro stack fills the core height.
     - serious
     - Channels of at least 18 um, a band of at least 18 um, and an outline derived from area and checked against the stack height.
     - ``scripts/check_floorplan.tcl`` in CI (1,749 row segments, none under 14 um, none without a tap, placement run 3); sign-off placement on flow run 7
   * - R-9
     - The first sample leaves two or three clk_tx cycles after the programmed count.
     - minor
     - The release count subtracts the block's fixed pin-to-pin latency, and the interface specification states the first sample's port count.
     - bench runs ``workload`` and ``small_rus`` (first tx_valid against the exact port count, several release values)
   * - R-10
     - A 64-bit descriptor has no defined write from 32-bit AXI words, and a cfg strobe is seen on two core edges.
     - minor
     - The low word is staged and the high word writes all 64 bits, once per cfg write, with lone and partial writes specified.
     - bench run ``axi_tables`` (descriptor loads, a lone low-word write and partial strobes, read back)
   * - R-11
     - The 800 ps stage budget is about 100 ps high for paths between units.
     - minor
     - 700 ps for paths between units, and a transport register after the bank read register.
     - placed timing at SS, placement runs 1 to 3 (worst path between units went from -103 ps to met)
   * - R-12
     - The SRAM view charges 2.7 mW at 1 GHz with a free-running clock, against the 1.5 mW estimate.
     - minor
     - The clocks of idle sets are gated, and the power and drop records state both figures.
     - IFFT unit test (idle sets get no clock edge); sign-off power on flow run 7 (each bank 0.57 to 0.58 mW from its Liberty view on the workload, 60.1 mW in all)
   * - S-1
     - One HE descriptor program can't follow the guard interval, LTF type and LTF count that each trigger sets.
     - serious
     - Descriptors hold selectors only, and the sequencer derives the guard interval, LTF type and count, lengths and start times from each trigger.
     - bench runs ``variants`` and ``small_rus`` (consecutive triggers with differing guard interval, LTF type and count, no table reload)
   * - S-2
     - With eight 1x LTFs the first data symbol has 9,600 cycles for fill and transform, so a fill that meets the 13,600-cycle figure still underruns.
     - serious
     - The data-symbol fill is budgeted at about 1,300 cycles and the encoder and mapper are sized for it.
     - bench run ``eight_ltfs`` (data fill 1,351 cycles) and the set hand-off check
   * - S-3
     - A clk_mac reset erases the PSDU's tlast in the MAC FIFO, and the drain then discards the next trigger.
     - serious
     - A MAC FIFO flush cancels any payload wait or drain and returns the core to expecting a packet head.
     - bench run ``reset_mac`` (MAC reset during a short PSDU, flushed status, then a trigger answered)
   * - S-4
     - A legal 3 ns core reset fits between two clk_tx edges and leaves stale tx pointers and handshake levels.
     - serious
     - Each flush request is held until both domains have cleared their halves and acknowledged it, and the dependent ports hold off until then.
     - output unit test (3 ns core reset at five offsets and two clk_tx phases); bench run ``reset_core``
   * - S-5
     - A core reset during an accepted AXI table access leaves the master without a response.
     - serious
     - The access is held in clk_cfg state that the core flush does not clear, and is answered SLVERR.
     - register unit test and bench run ``reset_core`` (core reset during an accepted table access answered SLVERR exactly once)
   * - P-1
     - The plan's workload names an HE TB PPDU with 4096-QAM, but HE-MCS stops at 11 (1024-QAM), so no HE trigger can ask for it.
     - minor
     - The workload runs as an EHT TB PPDU with EHT-MCS 13 (4096-QAM, rate 5/6), and a second run covers HE at HE-MCS 11.
     - bench runs ``workload`` (EHT-MCS 13) and ``variants`` (HE-MCS 11)
   * - P-2
     - After the clock tree, the layout misses setup at SS by about 60 ps from the IFFT's transport register into the output rotator's products (about 30 gate levels and the wire across the die in one cycle), and the sums (0 to 17 ps) and the rounding (about 60 ps) have no time to lend.
     - serious
     - The rotator registers the sample ahead of its products, and the NCO folds the phase in a stage of its own to stay aligned. The readout then takes 7 of its 7 core cycles.
     - ``scripts/readout_latency.py`` (7 cycles for every sample), output unit test and every bench run (each sample against the model); the layout has not been rerun, and flow run 7, built without the register, misses by 33.5 ps at sign-off
   * - P-3
     - Root delays sized at SS alone leave the small trees early at FF, where their buffers shrink more than clk_core's long wires, and the flow's hold repair never sees shift mode: the MAC FIFO's Gray pointer into its synchronizer missed hold by 14.7 ps at FF in shift mode (flow run 4).
     - serious
     - The root chains are sized for the least mismatch at SS and FF together, and a session after the tree repairs hold with the shift SDC alone.
     - sign-off slack on flow run 7 (shift-mode hold met at SS, TT and FF, worst +3.2 ps at FF)
   * - P-4
     - SRAM clock pins hung on their registers' leaf nets clock the banks up to 80 ps after the earliest register and raise the leaf's slew to 65 ps at TT, over the 60 ps limit (flow run 4).
     - serious
     - Each SRAM gets its own leaf buffer beside its clock pin, driven from the parent of its registers' leaf.
     - sign-off clocks on flow run 7 (no clock pin over its slew limit) and ``scripts/tree_report.tcl`` (banks within the 59.9 ps of skew)
   * - P-5
     - The M8 straps over the descriptor SRAM leave an M9 strap only four of the macro's 28 VSS bars to stack down to, and the static drop reads 2.14% at that macro (flow run 7).
     - serious
     - The descriptor's grid has no M8 straps, so every bar takes a stack at each M9 strap of its net, and the macro's x follows the strap phase so that two straps of each net cross it.
     - sign-off ``ir`` on flow run 9 (VDD 0.85%, VSS 0.82%)
   * - P-6
     - Synthesis renames or drops registers (recoded state machines, widened register arrays, registers taken into table read ports, merged equal registers), and sign-off's RTL comparison cannot pair 423 RTL registers (flow run 7).
     - serious
     - Synthesis keeps encodings (``-nofsm``), maps register arrays word by word, keeps registers after tables (``-nordff``) and keeps every register; 13 constant or repeated bits stay unpaired.
     - sign-off ``rtl`` on synthesis-only databases (``runs/closure_rtl.rst``); the full layout with all of it is flow run 10
   * - P-7
     - In shift mode the SDC holds scan_en at 1, and OpenSTA then passes no rising edge through the five clock gates, so the flow's shift-mode hold repair does not time the registers and SRAMs behind them.
     - serious
     - A session on run 9's tree database with the case analysis moved to the scan flops' SE pins times them and finds no hold miss (worst +15.0 ps, the repair margin); sign-off times them on its own.
     - sign-off ``slack`` in shift mode on flow run 9: its one miss (-0.48 ps at FF, the twiddle table's write enable behind its gate) is the functional mode's miss too, which the functional sessions do time; the flow's own shift sessions are unchanged
   * - P-8
     - The delivered Liberty models carry only the latest clock-to-output of each arc, so hold at the chip on a path from a block output is optimistic by up to 105.6 ps at FF (``cfg_rvalid``), and the shift models give all four clock pins one insertion.
     - serious
     - Each mode and corner has an early model, read as the ``-min`` library, whose clock-to-output tables carry the earliest path. The integration notes give the reading, and the shift models' single insertion is stated in the hand-off views document.
     - ``scripts/check_views.py`` (models against a session on the final database, flow run 13) and the early session of ``make views``, which stops when an early table leaves the timed difference (until commit d868d57) or, since ac95e40, when its arrivals at the own load leave the model's or the wire session's, whose earliest arrivals at every table load the early tables now hold; ``make check-output-loads`` away from the own load (see P-11)
   * - P-9
     - clk_cfg may arrive at most 8.8 ps later than clk_core at SS before a clk_cfg to clk_core path misses setup (flow run 7, the SIFS register into the release sum).
     - serious
     - The integration notes give the window that the chip must hold between the two clock pins.
     - a scratch timing session on flow run 7 (not part of the checks)
   * - P-10
     - Synthesis Booth-encodes every multiplier, and sign-off's comparison with the RTL leaves the registers after the products on random cycles (575 of 42,444 points on flow run 13), so a wrong product bit could pass that comparison.
     - serious
     - An own proof pairs every register loaded from a product with its netlist flop and proves the next state equal, with the registers around it as cut points.
     - ``make prove-products`` in CI (39 registers, 771 bits, on the synthesized netlist), failing on the mutant netlist of ``make prove-products-mutant``; ``make prove-products-layout`` in ``make checks`` on the layout's netlist with scan enable at 0 (755 bits on release 1.0's layout, 16 bits removed as unused listed), failing on its mutant. ``make prove-undecided`` proves every point that sign-off's comparison leaves on random cycles, from its own list, on the layout's netlist (575 of 575 on release 1.0, 390 of 390 on flow run 17, the parser's CRC among them), failing on a CRC mutant, and ``make signoff`` runs it after sign-off. Open: the cut points are paired with the RTL's registers by name, which rests on sign-off's comparison of those registers
   * - P-11
     - The models' output tables follow the block's driving buffer with a lumped load, so a chip load behind a long block wire arrives later than the models say, by up to 48 ps with 40 fF on ``scan_out[13]`` at FF.
     - serious
     - Release 1.1's integration notes had setup and output transition from block outputs checked flat. Since then a wire session of ``make views`` times every output's delay and transition tables from the port's own load up with the block's wire: 19 loads a port on the whole block and 9,073 loads a port (0.01 fF apart) in a session of the output stages alone, which must give the block's arrivals at the 19 loads within 0.002 ps (FLW-0988); each table takes the loads where the timed curves leave a straight line by more than 0.2 ps, and the early models take the earliest arrivals so timed.
     - ``scripts/output_load_sweep.tcl`` on flow run 13 (six outputs of the func model at FF, six delay calculators), on flow run 14 (all 117 outputs of the func models at SS, TT and FF) and on flow run 17 (all 117 outputs of the func and the shift models at SS, TT and FF), SPEF read at each load. ``make check-output-loads`` in ``make checks`` fails when an earliest arrival lies more than 0.5 ps below the early model or a latest more than 0.5 ps above the model; it fails on release 1.1's models (115 of 117 outputs above with 10 fF at FF). On the wire-timed models of flow run 20's database all outputs are within 0.2 ps with 10 fF added. With 19 loads a table the early models lay up to 1.0 ps above the earliest arrival of two outputs at 40 fF (three at SS), at steps of the delay calculation between table loads (``runs/views_wire_tables.rst``); halving each segment whose middle load left the line, down to 0.2 fF (generator 80040c2), left one output 0.58 ps late at 40 fF (``runs/views_table_steps.rst``). With the output stage session (generator d007f5e, views of caade83 on flow run 22's database) the check passes: all 117 outputs of the six models within 0.2 ps at 0, 10 and 40 fF added (``runs/views_output_stages.rst``); those loads lie on the session's grid, so the tables between two timed loads are not tested.
   * - P-12
     - The area recovery of the first ECO round puts some 11,000 cells into xp33 and xp5 sizes that the platform bars elsewhere. Weak one-load nets can go over the slew limit once detailed routing lengthens them, a weak side input can slow a critical path through its load, and the port figures of the delivered models move.
     - serious
     - Port cones and the loads of near-critical cells are left out of the swaps; a second session takes back swaps under 100 ps of slack or with a net over the slew limit; the second round strengthens xp and x1p drivers whose loads read over 200 ps on the extraction; the models are committed again from the changed layout.
     - Flow run 15 (52.13%, setup +6.49 ps, 0 router violations) showed two nets at 405.4 and 323.3 ps after routing and ``rebuilt`` failing on every Liberty file. Flow run 16 (a 150 ps take-back in the first round) ran out of memory in detailed routing. Flow run 17 (the second-round strengthening, 50 drivers): 52.14%, no pin over the slew limit (288.4 ps at worst), sign-off passed but for ``rebuilt`` on the old models, which were then committed. Flow run 18, a clean build of commit e6fcb3f, built the same layout byte for byte and gave SIGNOFF PASS with the release bars and every own check passing. Open: the 200 ps driver margin rests on one layout's nets
   * - P-13
     - Table 19-16's row for two codewords was inverted in the parameter unit and in the model alike, so every HE or EHT TB PPDU with two codewords used 1,944-bit codewords where the table gives 1,296, and the comparison with the model could not see it.
     - serious
     - The row picks 1,944 bits only when N_avbits,init >= N_pld + 2,916 x (1 - R), as the other rows read.
     - parameter unit test, 68 cases whose codeword count and length come from the test's own reading of the table, in every row at every rate (20 fail on the previous RTL); the repetition search run again (``runs/repetition_search.rst``)
   * - P-14
     - A trigger packet that the MAC started a few clk_mac cycles before the PSDU request was transferred was taken as the PSDU, the real PSDU was rejected, and a longer packet stopped the stream for good. A drain bound to whatever packet came next.
     - serious
     - The MAC half marks the head of the first packet started after the transfer edge, the parser forwards only a marked packet, and the next request waits until that head has arrived, so a drain binds to one PSDU.
     - front unit test, directed cases with the head 0 to 6 clk_mac edges before the transfer, a long packet, a request waiting on ready and a stale request with a drain (all fail on the previous RTL)
   * - P-15
     - After a short core reset, ``mac_tready`` stayed high until the core's flush request reached the MAC half, and the flush then dropped the words it had taken, so a trigger sent right after the reset was lost.
     - serious
     - ``mac_tready`` falls with rst_core_n, and a two-stage sample of the pin in clk_mac holds the MAC half busy until the core's flush request is seen.
     - ``tests/unit/reset`` (``mac_stream``), 320 core resets of 3 to 6 cycles at 40 phases, idle and mid-packet (every one fails on the previous RTL)
   * - P-16
     - A BSS_COLOR write or a cfg reset between the two SIG jobs of a response coded the two HE-SIG-A (U-SIG) symbols from two colours, so the CRC failed. SIFS_SAMPLES, TX_LATENCY and the program base were read late too.
     - serious
     - The sequencer takes all four, the seed and the gain in the cycle in which it accepts the trigger (P-19).
     - control unit test, scenario ``late_config``, which decodes each SIG field on its own (fails on the previous RTL)
   * - P-17
     - A core reset cleared the request and status toggles in the edge that raised the flush request, and the bits cross independently, so skew or metastability could show the MAC a phantom request or a repeated status. The Gray pointers jumped to zero the same way.
     - serious
     - Each half clears what the other half reads only while the other half is held by the flush handshake, and drops its flush request only afterwards. The sample FIFO to clk_tx clears its pointers in the handshake too.
     - ``tests/unit/reset`` (``mac_crossing``), core and MAC resets at 40 phases with 0.2 and 0.6 ns of delay on each crossing bit (3 and 10 of 40 core resets, 6 and 22 of 40 MAC resets fail on the previous RTL)
   * - P-18
     - The raw reset pins gated every register's synchronous reset, so a pin falling near an edge put registers of one domain into reset on different edges, and the core could act on a half-reset cfg side (a descriptor write from the twiddle request registers) or answer a cut table write OKAY.
     - serious
     - Every register takes its reset from the synchronizer's second stage, and the raw pins gate only the ready and valid outputs. The constraints and the crossing entry state the new reason.
     - ``tests/unit/reset`` (``regs_reset``), cfg and core resets at 40 phases with the alive flags 0.2 ns late (2 to 4 of 40 fail in each group on the previous RTL)
   * - P-19
     - The sequencer judged CTRL bit 0 in the cycle in which it accepted a trigger and took the rest of the configuration one cycle later. A cfg reset reaching the registers between the two sent the accepted response on the reset values: a release count from the reset SIFS_SAMPLES and TX_LATENCY, colour 0, the reset seed and gain, and for EHT the program at the reset EHT_BASE.
     - serious
     - Every configuration value of a response is registered in the acceptance cycle, so a trigger that meets a cfg reset is either answered disabled or answered with the configuration in force when it was accepted.
     - control unit test, scenario ``accept_reset``, a cfg reset on the edge that ends the acceptance cycle of an HE and an EHT trigger (fails on the previous RTL on release count, colour, program, seed and gain)
   * - P-20
     - The tree builder balances the clock-gated subtrees against the free tree on placement estimates, and the SRAM clock buffers join the gated subtrees after it. On flow run 25's routed layout the output unit's datapath gate clocked its registers from 252.4 ps and the first IFFT set's SRAMs up to 337.1 ps, while the free tree lay between 266.5 and 305.6 ps: clk_core 84.7 ps of skew at SS and clk_scan 88.7 ps, against 80 ps.
     - serious
     - The second ECO round starts by moving whole gated and SRAM subtrees on the first round's extraction: later by a BUFx12f in front of the gate, earlier by taking the gate's clock from ahead of its tree buffer, where that narrows the widest spread over all four clocks at both corners (``flow/eco.tcl``, step ``skew``). The round's routing then left one SRAM write-data path 2.8 ps short of hold at FF; cells on paths under 5 ps of hold take their slower threshold flavour on the routed layout (``flow/eco_vt.tcl``).
     - ``scripts/tree_report.tcl`` on flow run 26's final layout: clk_core 47.4 ps at SS, clk_scan 56.7 ps at worst (FF), insertion 320.7 ps at worst (fails on flow run 25's layout); sign-off on run 26: hold met at every corner in both modes (+4.1 ps at worst), where the layout before the swaps failed at -2.8 ps
   * - P-21
     - Two makes that run flow stages in one build folder at once write the same logs and results. Two finish steps of the threshold-swap variant ran side by side in flow run 26, both wrote one temporary log of the final report, and the one that ended second stopped on ``mv: cannot stat .../6_report.tmp.log`` after the other had renamed it.
     - moderate
     - Every recipe line that runs flow stages holds a lock on the build folder (``flock`` on ``build/flow/stages.lock``), and a make that finds the lock taken stops at once with status 75. The variables that a recipe sets in front of the lock reach the stage (flow run 27 stopped where they did not).
     - ``make synth`` with the lock held by another process stopped at once (Error 75); flow run 28 built every stage under the lock from a clean clone, and the finish step of the swap variant ran once without a stop
