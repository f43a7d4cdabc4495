# Nukus-ULS

Nukus-ULS is the trigger-based uplink sequencer of a single-stream Wi-Fi 6/7 client chip. It
parses the access point's trigger frame, builds the HE or EHT trigger-based PPDU that the
trigger asks for (LDPC coding, BPSK to 4096-QAM, any resource unit of an 80 MHz channel), and
hands it to the RF as 12-bit I/Q samples at 80 Msps, with the first sample exactly one SIFS
after the trigger ended on air. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs.

![Routed layout of flow run 28](runs/routed.png)

The picture is the routed layout of flow run 28, the delivered layout.

## Status

The block is **signed off**. Release 1.4 is commit 29c4619, tagged `v1.4`. Flow run 28
(`runs/flow_28_release.rst`) built it once from a clean clone with an empty build folder, beside
the specification's lock, by `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` at 10 flow
threads: synthesis, both ECO rounds with the clock balance of the second, the threshold swaps,
the views, sign-off and the own checks, in 4 h 03 min. Sign-off with the release bars gave
**SIGNOFF PASS** with 30 checks passed and none failed, and every own check passed. Run 28's
layout is flow run 26's (equal final database), and its sign-off figures equal run 26's. Commits after
29c4619 change documents and run records only; neither `make` nor sign-off reads them. CI
(`.ci/run`, empty HOME, fresh clone) passed on b5d2b3c in 16.5 minutes.

| Release | Commit | Layout | Signed off |
|---|---|---|---|
| 1.4 | 29c4619 (tag `v1.4`) | flow run 28 | yes, built from a clean clone in one run |
| 1.3 | 420a183 (tag `v1.3`) | flow run 26, the same layout | no: its build took the stages up to the first ECO round from flow run 25's build folder |
| 1.2 | 0da5901 (tag `v1.2`) | flow run 23 | yes, built from a clean clone in one run |
| 1.1 | b31e2a6 (tag `v1.1`) | flow run 19 | yes, built from a clean clone in one run |
| 1.0 | 30fc7b9 (tag `v1.0`) | flow run 14 | sign-off passed on a clean build; its 53.16% utilization fails the own floorplan check |

Releases 1.0 to 1.2 carry seven defects that the RTL of releases 1.3 and 1.4 repairs
(`doc/design_review.rst`, rows P-13 to P-19), each with a test that fails on release 1.2's RTL. The records of every run are in
`runs/` (`runs/flow_runs.rst` lists them).

## Targets and results

Figures come from flow run 28 (`runs/flow_28_release.rst`): its sign-off with the release bars
and the own checks beside it.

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
| Router violations | none | 0 | flow, sign-off `routing` |
| DRC | no class of error beyond a stock block's | none (84 of 420 windows sampled) | sign-off `drc` |
| Static IR drop per rail | at most 2% | 0.85% at 61.2 mW (TT) | sign-off `ir` and `power` |
| RTL comparison | proved or over random cycles | pass, 383 of 42,652 points on random cycles (the Booth products, the IFFT engine's registers and the parser's CRC), all 383 proved by the own `make prove-undecided` (28 registers) | sign-off `rtl`, `scripts/prove_products.py` |
| Hand-off views | rebuilt equal to the committed ones | pass (13 of 13) | sign-off `rebuilt`, `scripts/check_views.py` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** with the release bars, 30 checks passed, `record` and `rebuilt` equal | `make signoff SIGNOFF_FLAGS=--release` from a clean clone |

## Closed and open

Closed: the specification and its review table (`doc/`), the bit-exact Python model
(`model/uls_model/`), the RTL of every unit at full size (`rtl/`), the top-level testbench
(twelve runs, every sample checked against the model), the constraints by mode with every
exception and its proof (`doc/constraints.rst`), the flow from synthesis to GDS with two ECO
rounds, the clock balance of the second round and the threshold swaps for hold, and, on flow
run 28, every target in the table above with every own check passing. The hand-off views
(`make views`: GDS, LEF, Liberty for both modes at SS, TT and FF with an early model of each for
hold at the chip, SPEF, netlist and stand-alone SDCs) are described in `doc/views.rst`, and the
files in `views/` are flow run 28's.

Open:

- margins are thin: setup +22.2 ps at SS and hold +4.1 ps (shift mode at FF, `mac_tdata[35]`).
  Flat timing at the chip can read hold inside a block a few picoseconds worse than the block
  alone. clk_cfg may lag clk_core by at most 40.8 ps and lead it by 31.7 ps at the pins
  (`doc/integration.rst`, section Clocks);
- the clock balance and the threshold swaps have acted on this one layout only. The balance
  predicts its moves from the arrivals before them, and a move's new wire is not extracted until
  the layout is routed again (prediction 57.6 ps at the slow corner, routed result 56.7 ps);
- the detailed router needs 36 to 40 GB on this block, close to the machine's 47 GB, so two
  detailed routings never run side by side;
- sign-off's RTL comparison leaves 383 of 42,652 compare points on random cycles in flow run 28
  (Booth products, IFFT engine registers and the parser's CRC; the set differs from run to run).
  `make prove-undecided` proves all 383 equal to the
  RTL on the layout's netlist in the functional mode, with the registers around each as cut
  points paired by name, so the netlist is covered by two tools' results together rather than
  by one proof (`runs/closure_rtl.rst`, section Own proof of the undecided points);
- the hand-off models' output tables follow the delay calculation at loads 0.01 fF apart, and
  a step of the calculation narrower than that can lie between two timed loads. Flow run 28's
  wire logs show steps of up to 88.07 ps between neighbouring loads (`scan_out[1]` latest fall at
  TT near 85.03 fF added, optimistic for setup at the chip inside that window), not probed
  further. The early tables lower an earliest delay that lies above the latest, which inside
  such a window can leave an early table above its neighbours. The own output-load check times
  0, 10 and 40 fF added only (`doc/views.rst`, section Output tables);
- the second round's split of nets with slow loads has acted on one net of one layout, and no
  layout whose split needs trunk buffers has been routed (`runs/eco_split_test.rst`);
- the flow's own shift-mode hold sessions do not time the registers behind the five clock gates
  (OpenSTA passes no rising edge through a gate whose test enable is held at 1); sign-off times
  them;
- five mutants of sign-off's default draw survive the bench (14, 21, 91, 96 and 103 in flow
  run 28's sign-off). The verification page (section Coverage and mutants) shows that a unit
  testbench catches 14 and that 21, 91 and 96 are equivalent in every reachable cycle or need a
  trigger that the parameter unit never accepts. Its table names mutant 104 of an earlier draw
  where this draw has 103 (`|readout_pick_q[2]` stuck at 1 in the IFFT's `rd_data`), and 103 has
  not been run against the IFFT unit testbench. Two hand-made mutants of the MAC interface pass
  the reset benches, and mutants of the PSDU binding are caught by the front unit test alone;
- the DRC deck runs on 84 of the die's 420 windows, and the kit has no LVS deck, so sign-off's
  `lvs` traces metal only;
- a comment in `flow/views.tcl` gives 1,505 registers behind the five clock gates, where the
  delivered netlist has 1,547 flops there (1,547 flops, 3 latches and 13 SRAMs, `doc/views.rst`);
  the comment is left as it is, because the generator's commit is written into the committed
  views and a change would make `rebuilt` compare against views of another commit;
- the design is about twice the first cell estimate (`runs/synth_01_cell_count.rst`).

## Using the repository

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout, `flock` and Python 3 with NumPy. `scripts/install_tools.sh` installs the packages that
can be installed and fails on any tool that is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command, in two tracks side by side: the unit tests, `signoff run --only lock,design,bench,coverage,mutants` and the four-state, readout-latency and transform-slack checks; and synthesis, then the flow through global placement with its floorplan check and `signoff run --early` on the placed database beside the SLVT count and the product proof (about 19 minutes at the default 10 threads) |
| `make test` | the unit tests, the ECO split test and the set hand-off check |
| `make test-eco-split` | runs the ECO's split of slow nets on five synthetic placed nets, about 12 s (`runs/eco_split_test.rst`) |
| `make prove-products` | proves every product register of the synthesized netlist equal to the RTL (`make prove-products-mutant` shows it failing on a changed gate) |
| `make prove-products-layout` | the same proof on the final layout's netlist with scan enable at 0, part of `make checks` (`make prove-products-layout-mutant` shows it failing on a changed gate) |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make eco`, `make final` | the flow, stage by stage, into `build/flow/` in the variant `FLOW_VARIANT` (default `run12`); the first ECO round and everything after it go into `VARIANT_eco`, the second round on the routed layout, with the clock balance ahead of its repair (`ECO_ROUNDS=2`, the default; 1 stops after the first), into `VARIANT_eco2`, and the threshold swaps for hold on its routed database into `VARIANT_vt`, the final layout. A second make that would run stages in the same build folder stops at once (status 75) |
| `make views` | the hand-off views of the final layout into `build/flow/views/VARIANT/` (about 15 minutes at `-j6`) |
| `make check-output-loads` | times every output of the six models with 0, 10 and 40 fF added and compares the arrivals with the models and early models, part of `make checks` (about 3 minutes) |
| `make update-views` | copies the built LEF and Liberty files into `views/`, to be committed with the layout's records, since sign-off compares the committed ones with the rebuilt ones |
| `make picture` | `runs/routed.png` from the final report's routing image |
| `make checks` | the project's own checks of the built layout (`doc/checks.rst`) |
| `make hold-doc`, `make hold-risks` | regenerate `doc/hold_repair.rst` and `runs/hold_risks.rst` from the final layout |
| `make prove-undecided` | proves every register bit that the last sign-off run left on random cycles (its `build/signoff/nukus_uls/rtl/points.txt`) equal to the RTL on the final layout's netlist; `UNDECIDED_POINTS` and `UNDECIDED_NETLIST` point it at another run (`make prove-undecided-mutant` shows it failing on a changed gate in front of a CRC bit) |
| `make signoff` | builds the final layout and its views if needed, then runs the full sign-off and `make checks` side by side and `make prove-undecided` after sign-off has ended (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars). From a clean clone this is the sign-off run (4 h 03 min at the default 10 flow threads) |

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the floorplan, grid and clocks in `doc/floorplan.rst`, the timing
constraints and their exceptions in `doc/constraints.rst`, the integration notes in
`doc/integration.rst`, the hand-off views in `doc/views.rst`, the hold-repair table in
`doc/hold_repair.rst`, the review table in `doc/design_review.rst`, the test plan in
`doc/verification.rst` and the own checks in `doc/checks.rst`. Runs are recorded in `runs/`:
`runs/flow_runs.rst` lists them, `runs/signoff.csv` holds the last recorded sign-off figures, and
the `closure_*` records give each class of violation with its cause and fix.
