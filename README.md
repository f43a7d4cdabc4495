# Nukus-ULS

Nukus-ULS is the trigger-based uplink sequencer of a single-stream Wi-Fi 6/7 client chip. It
parses the access point's trigger frame, builds the HE or EHT trigger-based PPDU that the
trigger asks for (LDPC coding, BPSK to 4096-QAM, any resource unit of an 80 MHz channel), and
hands it to the RF as 12-bit I/Q samples at 80 Msps, with the first sample exactly one SIFS
after the trigger ended on air. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs.

![Routed layout of flow run 26](runs/routed.png)

The picture is the routed layout of flow run 26, the layout of the present RTL, after its second
ECO round (the threshold swaps that follow it change no wire).

## Status: not signed off

The block is **not signed off**. The requirements (Verification and sign-off) define sign-off as
one run of `make signoff` that rebuilds every level from a clean checkout to GDS, ECOs included,
and gives SIGNOFF PASS with every own check passing. No such run has built the present flow (the
clock balance of the second ECO round and the threshold swaps). Flow run 26, below, built only
the second ECO round and what follows it on run 25's build folder, so its SIGNOFF PASS does not
stand for sign-off.

## Release 1.3: flow run 26

Release 1.3 is commit 420a183, tagged `v1.3`. It holds the RTL repairs below and the layout of
flow run 26.

The RTL at the head of main repairs seven defects that release 1.2 has (`doc/design_review.rst`,
rows P-13 to P-19): two-codeword PPDUs took 1,944-bit LDPC codewords where IEEE Std
802.11-2020, Table 19-16 gives 1,296; a packet that the MAC started just before the PSDU request
was transferred was taken as the PSDU; words that `mac_tready` took right after a short core
reset were dropped; a BSS_COLOR write or a cfg reset during a response tore the HE-SIG-A (U-SIG)
field; a core reset could show the MAC a phantom request or a repeated status; a reset pin
falling near a clock edge put registers of one domain into reset on different edges; and a cfg
reset in the cycle after a trigger's acceptance sent the response on the reset values. Each has
a test that fails on release 1.2's RTL and passes now (`make test`). The RTL last changed at
56e2dcb.

Flow run 25 (`runs/flow_25_release.rst`) laid out 56e2dcb from a clean clone and passed
sign-off, but its clock trees missed the requirements' 80 ps of skew (clk_core 84.7 ps at SS,
clk_scan 88.7 ps). Flow run 26 (`runs/flow_26_release.rst`) is run 25's build from its first ECO
round on, with two flow changes (review row P-20; `doc/floorplan.rst`, sections Clock balance in
the second round and Threshold swaps for hold):

- the second ECO round first moves whole clock-gate and SRAM clock subtrees on the first round's
  extraction (one delay buffer in front of the output unit's datapath gate, the first IFFT set's
  gate clocked ahead of its delay buffer), which took clk_core's skew at SS from 84.7 to
  47.4 ps and clk_scan's from 88.7 to 56.7 ps at worst;
- a last step swaps cells on paths under 5 ps of hold for their slower threshold flavour, which
  has the same layout, so no wire moves. Sign-off of the second round's layout had found one
  hold miss of 2.8 ps at FF into the twiddle SRAM's write data (SIGNOFF FAIL on `slack` alone,
  at be65a71); four swaps (a BUFx2 and three registers to RVT) mend it.

The earlier stages' inputs have the content of run 25's, so make was given the first round's
results as old files and built the second round, its routing and the swaps (0 router
violations, 60 minutes, 38.8 GB). On that build at c9c9c0b, `make signoff
SIGNOFF_FLAGS=--record` gave **SIGNOFF PASS** with 29 checks passed and wrote
`runs/signoff.csv`: setup +22.2 ps and hold +4.1 ps at worst, 19 exceptions over 511 endpoints,
61.2 mW. On the same build at 420a183, the commit with that record, `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` rebuilt nothing and gave **SIGNOFF PASS** with the
release bars and 30 checks passed, `record` compared equal and `rebuilt` 13 of 13. Every own
check passed in both runs: the tree report (56.7 ps of skew and 320.7 ps of
insertion at worst), the hold-repair cells at 4.10% of standard-cell area, the floorplan check
(52.38% utilization), the views and output-load checks, scan, SLVT share, and `make prove-undecided` proved all 576 points that sign-off's RTL comparison left on random cycles. The
bench figures equal release 1.2's (transform 5,146, fill 1,350 and turnaround 1,535 core cycles;
readout 7 cycles; every release exact). CI (`.ci/run`, empty HOME) passed on d6dbc1b in 18.4
minutes at its default 10 threads, with nothing else running.

## Release 1.2

Release 1.2 is commit 0da5901, tagged `v1.2`, and the block is signed off. The release run
(flow run 23, `runs/flow_23_release.rst`) built it once from a clean clone with an empty build
folder, beside the specification's lock, by `make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12` at 10 flow threads, synthesis, both ECO rounds and the views included, in
3 h 59 min. Sign-off with the release bars gave **SIGNOFF PASS** with 30 checks passed and none
failed, and every own check passed, the output load check of the hand-off models included. The
final database equals that of flow runs 20 to 22 by MD5 sum, the rebuilt views equal the
committed ones byte for byte, and every figure equals release 1.1's: setup +5.2 ps at SS, hold
+7.3 ps at worst (shift mode at SS), hold-repair cells at 4.08% of standard-cell area,
utilization 52.14%. CI (`.ci/run`, empty HOME) passed on 5a81212, the first commit with these
records, in 18.6 minutes.

Release 1.2 has the layout, RTL and constraints of release 1.1. Its hand-off models' output
tables are timed with the block's wire (below). It also adds bench cases and unit tests for
surviving mutants and a testbench fix for an AXI access that a clk_cfg reset cuts off, and the
second ECO round's net split gains a trunk buffer, which leaves this layout unchanged. Commits
from 0da5901 to d3d1427's parent eb0683b add records, documents and a search script that
neither `make` nor sign-off runs; the commits after them are described above.

### Release 1.1 and the runs after it

Release 1.1 is commit b31e2a6, tagged `v1.1`, and the block is signed off. The release run
(flow run 19, `runs/flow_19_release.rst`) built it once from a clean clone with an empty build
folder, beside the specification's lock, by `make signoff SIGNOFF_FLAGS=--release` at 10 flow
threads, synthesis, both ECO rounds and the views included. Sign-off with the release bars gave
**SIGNOFF PASS** with 30 checks passed and none failed: setup +5.2 ps at SS and hold +7.3 ps at
worst (shift mode at SS), met at SS, TT and FF in both modes, with the hold-repair cells at 4.08%
of standard-cell area. `record` found the figures equal to flow run 17's and `rebuilt` the
committed views equal to the rebuilt ones. Every own check passed, the floorplan check's
utilization (52.14%) among them, and `make prove-undecided` proved all 390 points that
sign-off's RTL comparison left on random cycles. CI (`.ci/run`, empty HOME) passed on b31e2a6 in
22.5 minutes at 4 threads beside the release run.

The RTL and the constraints are those of release 1.0 (commit 30fc7b9, tag `v1.0`, signed off at
53.16% utilization, which fails the own floorplan check). The layout differs through the flow:
the first ECO round recovers area by downsizing cells with slack to spare, and the second round
strengthens weak drivers on the routed extraction and caps its net split at 40 loads
(`runs/closure_utilization.rst`, attempt 5). Flow run 18 (`runs/flow_18_release.rst`) built
commit e6fcb3f, with the same flow inputs, to the same database byte for byte and also passed.

Commits after b31e2a6 leave the RTL, the constraints and the layout as they are. They add
tests for the survivors of a second mutant draw (`--seed 2`), fix the testbench's handling of an
AXI access that a clk_cfg reset cuts off (Verilator has no X, so a cut-off access read as a
random answer and `reset_cfg` failed on some simulator seeds), and give the second ECO round's
net split a trunk buffer where the driver's own net stays over the slew limit. The split acts
the same on the release layout (`runs/eco_split_test.rst`, section On the layout). Flow run 20
(`runs/flow_20_clean_build.rst`) built commit 5415f8d from a clean clone and
gave SIGNOFF PASS with the release bars, every own check passing and every figure, the
hold-repair page and the picture equal to run 19's. On that build, the full sign-off of commit
03bac1c, the tip with the new tests, also gave SIGNOFF PASS with the release bars (30 checks,
gate-level simulation with the new bench steps included). Release 1.1 stays b31e2a6.

Since then the hand-off models' output tables are timed with the block's wire: `make views`
times every output on the whole block at 19 loads from its own load up, and at 9,073 loads in a
session of the output stages alone (each port's buffer, net and parasitics), which must give the
block's arrivals at the 19 loads within 0.002 ps; each table takes the loads where the timed
curves leave a straight line by more than 0.2 ps (`runs/views_output_stages.rst`). Release
1.1's lumped tables read setup from block outputs up to 48.9 ps optimistic with 40 fF on a pin.
The committed views come from flow run 22's database with the generator at d007f5e (commit
caade83); on them `make check-output-loads` passed, all 117 outputs of the six models within
0.2 ps of the block's timing at 0, 10 and 40 fF added, and the views check passed.

Flow run 21 (`runs/flow_21_clean_build.rst`) built commit d47929b from a clean clone with an
empty build folder by `make signoff SIGNOFF_FLAGS=--release`: SIGNOFF PASS with 30 checks, a
final database equal to flow run 20's by MD5 sum, and every own check passing but the output
load check on that commit's views. On that build, commit 9f5f1aa (the present generator and
views then; the flow inputs are d47929b's) ran `make signoff SIGNOFF_FLAGS=--release` again:
make rebuilt only the views, `rebuilt` passed 13 of 13, sign-off gave SIGNOFF PASS with 30 checks
and every figure of run 21, and every own check passed but the output load check, which failed
on `scan_out[15]` alone. CI (`.ci/run`, empty HOME) passed on 9f5f1aa in 21.8 minutes.

Flow run 22 (`runs/flow_22_clean_build.rst`) built commit ddce69c from a clean clone with an
empty build folder to the same final database (MD5 equal to runs 20 and 21) and was stopped in
its views when the generator changed. On that build commit caade83 (the present generator and
views; the flow inputs are ddce69c's) ran `make signoff SIGNOFF_FLAGS=--release`: make rebuilt
nothing, and it gave SIGNOFF PASS with 30 checks and every figure of runs 17 to 21, with every own
check passing, the output load check included. Flow run 23 then built commit 0da5901 from a
clean clone, and that commit became release 1.2.

## Targets and results

Figures come from flow run 26 (`runs/flow_26_release.rst`), release 1.3: sign-off `make signoff
SIGNOFF_FLAGS=--record` at c9c9c0b, with `make checks` and `make prove-undecided` on the same
build; the release run at 420a183 gave the same figures. Bench figures are the sign-off run's.

| Target | Limit | Result | From |
|---|---|---|---|
| 1,024-point transform | at most 5,200 core cycles | 5,146 | bench `test=workload` |
| 1,024-point data-symbol fill | at most 13,600 core cycles | 1,350 | bench `test=workload` |
| Trigger's last word to first legacy sample queued | at most 2,000 core cycles | 1,535 | bench `test=workload` |
| Symbol-bank read to output FIFO write | at most 7 core cycles | 7 | `scripts/readout_latency.py` |
| Release on the programmed sample count | exact | exact in every response | bench, all runs |
| Least transform slack, eight 1x LTFs | not negative | 2,116 core cycles (model 2,102) | `scripts/transform_slack.py` |
| Cells | about 50,000 (estimate); planned size 100,000 | 102,114 after synthesis, 107,875 in the layout | sign-off `size` and `placement` |
| SLVT share | at most 25% of cells | 6.6% of all cells, 15.9% without taps, fill and decap | `scripts/slvt_share.py` |
| Setup at SS, both modes | met | met: functional +22.2 ps (`u_ldpc.out_state[1]` to `u_ldpc.fetch[55]`), shift +4,268.6 ps | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | met: functional +17.5, +12.0 and +5.2 ps; shift +13.9, +6.8 and +4.1 ps | sign-off `slack` |
| Hold-repair cells | at most 10% of standard-cell area | 4.10% (5,827 cells, 586.7 um2) | `scripts/hold_table.tcl` |
| Clock insertion and skew, every clock | at most 350 ps and 80 ps | 320.7 ps and 56.7 ps at worst (clk_scan over the four trees, shift SS and FF); clk_core 47.6 ps | `scripts/tree_report.tcl` |
| Outline | 2:1, west to east, 52% utilization | 276.48 x 140.40 um die (38,818 um2 against the 38,900 goal), 52.38% | sign-off `placement` and `goals`, `scripts/check_floorplan.tcl` |
| Signals M1 to M7, grid on M8 and M9 | as stated | held | sign-off `routing` |
| Scan chains | 16 on the south edge, lengths within 5% | 16 of 868 to 869 flops; a pattern shifts through every chain | `scripts/scan_chains.py`, `scripts/scan_shift.py` |
| Slew and load at every corner | within the Liberty limits | met (298.6 ps at SS against 320 ps) | sign-off `electrical` |
| Router violations | none | 0 (detailed routing 60 minutes in each ECO round) | flow, sign-off `routing` |
| DRC | no class of error beyond a stock block's | none (84 of 420 windows sampled) | sign-off `drc` |
| Static IR drop per rail | at most 2% | 0.85% at 61.2 mW (TT) | sign-off `ir` and `power` |
| RTL comparison | proved or over random cycles | pass, 576 of 42,652 points on random cycles (the Booth products, the IFFT engine's registers and the parser's CRC), all 576 proved by the own `make prove-undecided` (38 registers) | sign-off `rtl`, `scripts/prove_products.py` |
| Hand-off views | rebuilt equal to the committed ones | pass (13 of 13) | sign-off `rebuilt`, `scripts/check_views.py` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed in the record run and 30 with the release bars (`record` compared equal) | `signoff run signoff/nukus_uls.toml`, `--record` then `--release` |

## Closed and open

Closed: the specification and its review table (`doc/`), the bit-exact Python model
(`model/uls_model/`), the RTL of every unit at full size (`rtl/`, with the seven repairs after
release 1.2), the top-level testbench (twelve runs, every sample checked against the model), the
constraints by mode with every exception and its proof in `doc/constraints.rst`, the flow from
synthesis to GDS with two ECO rounds, the clock balance and the threshold swaps, and on flow run
26: SIGNOFF PASS in both modes at SS, TT and FF (setup, hold, slew and load, static drop, DRC,
LVS, crossings, equivalence, RTL comparison, gate-level simulation), utilization 52.38%,
hold-repair area 4.10%, scan, the clock trees (56.7 ps of skew at worst), and the hand-off views
(`make views`: GDS, LEF, Liberty for both modes at SS, TT and FF with an early model of each for
hold at the chip, SPEF, netlist and stand-alone SDCs; the files in `views/` are run 26's final
layout's, with the generator of 4bdc3bd). Every own check passed on run 26. The hold-repair
table (`doc/hold_repair.rst`), the record of the known hold risks (`runs/hold_risks.rst`), the
clock window and the insertion table and sign-off section of the integration notes
(`doc/integration.rst`) give run 26's figures; the rest of the integration notes (pins, scan
chain lengths, power table, timing-view example) and the views page (`doc/views.rst`) still give
flow run 17's figures, and the models' output tables and early models are described there as
built on flow run 20's database with the wire session.

Open:

- run 26 is not a build from a clean checkout in one go: make took run 25's results up to its
  first ECO round as old files (their inputs have the same content) and rebuilt from the second
  round on. The clock balance and the threshold swaps have acted on this one layout only. The
  balance predicts its moves from the arrivals before them; the prediction (57.6 ps at the slow
  corner) and the routed result (56.7 ps at worst) agree here, but a move's new wire is not
  extracted until the layout is routed again. The swaps found three paths under 5 ps of hold in
  the flow's timing and took them to +8.6 ps or more; sign-off's worst hold is +4.1 ps in shift
  mode at FF, on a port path that the swaps do not touch (`mac_tdata[35]`);
- the first finish step of the swap variant stopped on a missing temporary log of the flow's
  final report after writing every result; the cause was not found, and the step ran clean when
  repeated, to a database with the same MD5 sum (`runs/flow_26_release.rst`);
- FLW-0988 on flow run 24's database came from a jump of the delay calculation at one load
  (`scan_out[14]` at 725.76003 fF added at TT, 0.025 ps on a slew) with equal inputs in both
  sessions; the exact state that differs between the sessions was not found, and the wire
  session now passes such a load only where the stage session brackets the block 0.0001 fF
  either side (`runs/views_output_stages.rst`, section Jumps at a single load). The early
  tables lower an earliest delay that lies above the latest to it; on run 25 at FF that lowered
  `scan_out[9]` by 79.3 ps at 76.31 fF added, and inside that 0.02 fF window the early table
  still lies up to about 13 ps above its neighbours, which is optimistic for hold at the chip
  there (`runs/flow_25_release.rst`). Run 26's tables keep steps of the delay calculation of up
  to 88.07 ps between loads 0.01 fF apart (`scan_out[1]` latest fall at TT near 85.03 fF added,
  where the latest delay lies below a smaller load's, which is optimistic for setup at the chip
  inside that window; 50.11 ps on `scan_out[7]` at FF), read from the wire logs and not probed
  (`runs/flow_26_release.rst`);
- the repairs leave weaknesses that the verification page lists: two hand-made mutants of the
  MAC interface that the reset benches do not catch, and mutants of the PSDU binding that only
  the front unit test catches;
- margins are thin: on run 26 setup at worst is +22.2 ps and hold +4.1 ps (release 1.2: +5.2
  and +7.3 ps). Flat timing at the chip can read hold inside a block a few picoseconds worse
  than the block alone. clk_cfg may lag clk_core by at most 40.8 ps and lead it by 31.7 ps at
  the pins (`doc/integration.rst`, section Clocks);
- the area recovery's margin against slew after routing (weak drivers strengthened where their
  loads read over 200 ps) rests on one layout's nets, and the detailed router's memory on this
  block (36 to 40 GB, and 49 GB when it ran out in flow run 16) is close to the machine's 47 GB;
- sign-off's RTL comparison rests 576 of 42,652 points on random cycles on flow run 26 (390 of
  42,444 on releases 1.1 and 1.2, 575 on release 1.0): product and butterfly registers, and the
  parser's CRC (`u_parser.crc`) on the releases. The project's own `make prove-undecided` reads
  sign-off's list of them and proves every one equal to the RTL on the layout's netlist in the
  functional mode, with the registers around each as cut points (576 of 576 on run 26). The cut points are paired with
  the RTL's registers by name, and that pairing rests on sign-off's comparison of those
  registers, so the netlist is covered by two tools' results together rather than by one proof
  (`runs/closure_rtl.rst`, section Own proof of the undecided points). The product registers
  are also proved on the synthesized netlist by `make prove-products` (39 registers, 771 bits)
  and on the layout's netlist by `make prove-products-layout` (755 bits; 16 bits that the
  floorplan step removed as unused are listed, not proved);
- the second round's split of nets with slow loads has acted on one net of one layout
  (`net20559`, four group buffers and no trunk buffer), and nets of 40 loads or fewer are left
  to the resizer's repair (with a warning). The split now checks the driver's net and the group
  nets on placement estimates and drives each group buffer whose input is still over the slew
  limit through a trunk buffer halfway from the driver, and `make test-eco-split` passes on all
  five synthetic nets. One level of trunk buffers halves each span once, so a net that reaches
  farther only gets a warning (FLW-0973). On flow run 20's first-round layout the second
  round's functional step wrote the same database, byte for byte, with the split before and
  after this change, so the release layout does not change. No layout whose split needs trunk
  buffers has been routed (`runs/eco_split_test.rst`);
- the flow's own shift-mode hold sessions do not time the registers behind the five clock gates
  (OpenSTA passes no rising edge through a gate whose test enable is held at 1); sign-off times
  them;
- the hand-off models' output tables follow the delay calculation at loads 0.01 fF apart
  (0.08 fF on the two BUFx16f outputs), timed in a session of the output stages alone that must
  give the block's arrivals within 0.002 ps at 19 loads a port; a window or step of the
  calculation narrower than that spacing can lie between two timed loads, and the own output
  load check times 0, 10 and 40 fF added, which lie on that grid, so it does not test the tables
  between timed loads; one probe at the middles between grid loads (5.005 to 40.005 fF, all six
  models, the shift models on flow run 23's build) found all outputs within 0.2 ps
  (`runs/views_output_stages.rst`). Only `dmp_ceff_elmore` was used. The
  check passed on the views of caade83 (release 1.2's); on the views of 80040c2 (flow run 21) it failed on
  `scan_out[15]` at SS by 0.58 ps. Release 1.1's models (tag `v1.1`) have lumped output tables,
  up to 48.9 ps optimistic for setup from block outputs with 40 fF;
- five mutants of sign-off's default draw survive the bench on 56aca6b (28 of 30 and 17 of
  20 caught; 16 and 107 proved equivalent). Mutants 14 and 104 are caught by unit testbenches, which sign-off's draw does not run,
  because the bench may not reach inside the design; 21 and 91 are equivalent in every reachable
  cycle, and 96's path is reached by no trigger that the parameter unit accepts, as a search of
  all of them shows (`doc/verification.rst`, section Coverage and mutants). A draw with
  `--seed 2` now catches 28 of 30 and 14 of 20, exactly at the control bar. Of the eleven that
  survived it at commit 5415f8d, the bench now catches 6, 11 and 92, unit testbenches catch 3,
  105, 106, 107 and 108, and 31, 94 and 109 are equivalent in every reachable cycle;
- the DRC deck is run on 84 of the die's 420 windows, and the kit has no LVS deck, so sign-off's
  `lvs` traces metal only;
- the design is about twice the first cell estimate (`runs/synth_01_cell_count.rst`).

## Using the repository

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `scripts/install_tools.sh` installs the packages that can be
installed and fails on any tool that is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two tracks side by side: the unit tests, `signoff run --only lock,design,bench,coverage,mutants` and the four-state, readout-latency and transform-slack checks; and synthesis, then the flow through global placement with its floorplan check and `signoff run --early` on the placed database beside the SLVT count and the product proof (passed in a clean clone with an empty HOME at commit bbcc83f in 16.8 minutes at its default 10 threads with nothing else running, at 0cd1f90 in 18.8 minutes beside a one-thread view session, and at 9f5f1aa in 21.8 minutes beside six view sessions; before the tracks, 22.0 minutes at commit ac71aae) |
| `make test` | the unit tests, the ECO split test and the set hand-off check |
| `make test-eco-split` | runs the ECO's split of slow nets on five synthetic placed nets, about 12 s, and is part of `make test` (`runs/eco_split_test.rst`) |
| `make prove-products` | proves every product register of the synthesized netlist equal to the RTL (`make prove-products-mutant` shows it failing on a changed gate) |
| `make prove-products-layout` | the same proof on the final layout's netlist with scan enable at 0, part of `make checks` (`make prove-products-layout-mutant` shows it failing on a changed gate) |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make eco`, `make final` | the flow, stage by stage, into `build/flow/` in the variant `FLOW_VARIANT` (default `run12`); the ECO and everything after it go into `VARIANT_eco`, the second round on the routed layout, with the clock balance ahead of its repair (`ECO_ROUNDS=2`, the default; 1 stops after the first), goes into `VARIANT_eco2`, and the threshold swaps for hold on its routed database into `VARIANT_vt`, the final layout |
| `make views` | the hand-off views of the final layout into `build/flow/views/VARIANT/` (about 12 minutes at `-j6` on flow run 22's build, most of it in the six wire sessions, each with an output stage session of about 280 s) |
| `make check-output-loads` | times every output of the six models with 0, 10 and 40 fF added and compares the arrivals with the models and early models, part of `make checks` (about 3 minutes) |
| `make update-views` | copies the built LEF and Liberty files into `views/`, to be committed with the layout's records, since sign-off compares the committed ones with the rebuilt ones |
| `make picture` | `runs/routed.png` from the final report's routing image |
| `make checks` | the project's own checks of the built layout (`doc/checks.rst`) |
| `make hold-doc`, `make hold-risks` | regenerate `doc/hold_repair.rst` and `runs/hold_risks.rst` from the final layout |
| `make prove-undecided` | proves every register bit that the last sign-off run left on random cycles (its `build/signoff/nukus_uls/rtl/points.txt`) equal to the RTL on the final layout's netlist; `UNDECIDED_POINTS` and `UNDECIDED_NETLIST` point it at another run (`make prove-undecided-mutant` shows it failing on a changed gate in front of a CRC bit) |
| `make signoff` | builds the final layout and its views if needed, then runs the full sign-off and `make checks` side by side and `make prove-undecided` after sign-off has ended (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars) |

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the floorplan, grid and clocks in `doc/floorplan.rst`, the timing
constraints and their exceptions in `doc/constraints.rst`, the integration notes in
`doc/integration.rst`, the hand-off views in `doc/views.rst`, the hold-repair table in
`doc/hold_repair.rst`, the review table in `doc/design_review.rst`, the test plan in
`doc/verification.rst` and the own checks in `doc/checks.rst`. Runs are recorded in `runs/`:
`runs/flow_runs.rst` lists them, `runs/signoff.csv` holds the last recorded sign-off figures, and
the `closure_*` records give each class of violation with its cause and fix.
