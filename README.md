# Nukus-ULS

Nukus-ULS is the trigger-based uplink sequencer of a single-stream Wi-Fi 6/7 client chip. It
parses the access point's trigger frame, builds the HE or EHT trigger-based PPDU that the
trigger asks for (LDPC coding, BPSK to 4096-QAM, any resource unit of an 80 MHz channel), and
hands it to the RF as 12-bit I/Q samples at 80 Msps, with the first sample exactly one SIFS
after the trigger ended on air. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs.

![Routed layout of flow run 11](runs/routed.png)

The picture is flow run 11's routed layout after its first ECO round.

The design is **not signed off**. No run of the current flow has been taken to GDS and sign-off
from a clean checkout yet. The flow at this commit is flow run 12's: synthesis keeps every
register and every undefined start value (so that sign-off's RTL comparison pairs every
register), multipliers are Booth-encoded (for setup on the butterfly's, the rotator's and the
mapper's products), and the second ECO round on the routed layout routes the block globally
again before it repairs. Run 12 was routed through its first ECO round in a work folder (0
router violations), and sign-off's slack check alone passed on it: setup +6.0 ps at SS and hold
+1.4 ps at worst, met at every corner in both modes. The rest of sign-off, the second round and
the views were not run on it.

The last sign-off is flow run 11's, the same flow without Booth encoding, on its first-round
layout (variant `run11_eco`, flow of commit 2fa8ddd, not from a clean checkout, not recorded in
`runs/signoff.csv`). It passed 25 checks. Setup at SS missed by 4.6 ps on one rotator endpoint,
which Booth encoding targets. The RTL comparison passed on a routed layout for the first time
and failed only on its pending row (removed since), and six listed constant outputs were no
longer constant (their entries are removed). The views were not rebuilt for it. Hold was met at
every corner in both modes, and the project's tree report passed. The floorplan check failed on
utilization (53.12% against 52% within one point), because the kept registers enlarged the
design while the outline is held to the specification's die-area goal.

Flow run 10, started as the closing run from a clean clone of commit b0c4df3, stopped in its
first ECO round with setup at -54.5 ps on the butterfly's products (`runs/flow_10_closing.rst`).
Flow run 9's second ECO round (commit b0c4df3's flow) is the last layout on which setup and hold
were both met at sign-off (+15.4 ps and +7.7 ps); its RTL comparison and tree report failed.

## Targets and results

Figures come from the sign-off of flow run 11's first round at commit 2fa8ddd
(`signoff run signoff/nukus_uls.toml -D final=run11_eco`, whose variant there is run 11) and
`make checks ECO_ROUNDS=1` on the same tree, with run 9's second round beside them. Bench
figures are the sign-off run's. `runs/signoff.csv` still holds run 9's first round.

| Target | Limit | Run 11, first round | Run 9, second round | From |
|---|---|---|---|---|
| 1,024-point transform | at most 5,200 core cycles | 5,146 | 5,146 | bench `test=workload` |
| 1,024-point data-symbol fill | at most 13,600 core cycles | 1,350 | 1,350 | bench `test=workload` |
| Trigger's last word to first legacy sample queued | at most 2,000 core cycles | 1,535 | 1,535 | bench `test=workload` |
| Symbol-bank read to output FIFO write | at most 7 core cycles | 7 | 7 | `scripts/readout_latency.py` |
| Release on the programmed sample count | exact | exact in every response | exact | bench, all runs |
| Least transform slack, eight 1x LTFs | not negative | 2,116 core cycles (model 2,102) | 2,116 | `scripts/transform_slack.py` |
| Cells | about 50,000 (estimate); planned size 100,000 | 99,142 after synthesis, 106,647 in the layout (run 12: 101,365 after synthesis) | 96,013 and 103,791 | sign-off `size` and `placement` |
| SLVT share | at most 25% of cells | 7.6% of all cells, 17.9% without taps, fill and decap | 7.9% | `scripts/slvt_share.py` |
| Setup at SS, both modes | met | **functional -4.6 ps** (one endpoint, `u_output.u_rotator.cos_q_low[22]`), shift +4,347 ps | +15.4 ps | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | met: functional +19.2, +16.4 and +3.0 ps; shift +13.3, +10.1 and +3.0 ps | met, +7.7 ps at worst | sign-off `slack` |
| Hold-repair cells | at most 10% of standard-cell area | 4.14% (6,011 cells, 603.6 um2) | 3.89% | `scripts/hold_table.tcl` |
| Clock insertion and skew, every clock | at most 350 ps and 80 ps | 319.5 ps and 61.8 ps at worst (clk_scan, shift SS) | 332.5 ps; **87.5 ps** | `scripts/tree_report.tcl` |
| Outline | 2:1, west to east, 52% utilization | 276.48 x 140.40 um die (38,818 um2 against the 38,900 goal), **53.12%** | 52.02% | sign-off `placement` and `goals`, `scripts/check_floorplan.tcl` |
| Signals M1 to M7, grid on M8 and M9 | as stated | held | held | sign-off `routing` |
| Scan chains | 16 on the south edge, lengths within 5% | 16 of 864 to 865 flops; a pattern shifts through every chain | 16 of 846 | `scripts/scan_chains.py`, `scripts/scan_shift.py` |
| Router violations | none | 0 (detailed routing 72 minutes) | 0 | flow, sign-off `routing` |
| DRC | no class of error beyond a stock block's | none (84 of 420 windows sampled) | none | sign-off `drc` |
| Static IR drop per rail | at most 2% | 0.85% at 61.0 mW | 0.85% at 60.4 mW | sign-off `ir` and `power` |
| RTL comparison | proved or over random cycles | pass, 9 of 42,444 points on random cycles | open (5,521 registers not proved) | sign-off `rtl` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 passed; slack (setup), the rtl pending row, the six constant-output entries, rebuilt (views not built) and record (run 9's figures) failed | SIGNOFF FAIL on two stale rows | `signoff run signoff/nukus_uls.toml` |

## Closed and open

Closed: the specification and its review table (`doc/`), the bit-exact Python model
(`model/uls_model/`), the RTL of every unit at full size (`rtl/`, frozen), the top-level
testbench (twelve runs, every sample checked against the model), the constraints by mode with
every exception and its proof in `doc/constraints.rst`, the flow from synthesis to GDS with two
ECO rounds, hold at every corner in both modes, the static drop, DRC, hold-repair area, scan,
the clock trees (run 11), the RTL comparison (run 11), the hand-off views (`make views`: GDS,
LEF, Liberty for both modes at SS, TT and FF with an early model of each for hold at the chip,
SPEF, netlist and stand-alone SDCs; the LEF and Liberty files committed in `views/` are run 9's
and sign-off compares them with the rebuilt ones), the integration notes, and the own checks
listed in `doc/checks.rst`.

Open:

- the closing run: `make final views` from a clean checkout of this commit (flow run 12 with
  both ECO rounds), `make update-views` and a commit of the views, then
  `make signoff SIGNOFF_FLAGS=--record`, since `rebuilt` compares the committed views with the
  rebuilt ones;
- the full sign-off of run 12: only its slack check has run (pass, setup +6.0 ps, hold +1.4 ps
  at FF on one scan input into the rotator); run 11 missed setup by 4.6 ps;
- the second ECO round's new global routing on a routed start ran through its sessions on run
  11 (setup -4.6 to +9.6 ps) but its detailed route was not run;
- utilization: 53.12% on run 11 and about 0.5 points more expected with Booth encoding, against
  52% within one point, with the die at the specification's area goal (`runs/flow_12_booth.rst`);
- Booth-encoded products are not proved equal to the RTL: the comparison rests 579 points of
  run 12's synthesized netlist on random cycles, and gate-level simulation covers them on the
  bench's workload (`runs/closure_rtl.rst`);
- the flow's own shift-mode hold sessions do not time the registers behind the five clock gates
  (OpenSTA passes no rising edge through a gate whose test enable is held at 1); sign-off times
  them;
- the design is about twice the first cell estimate (`runs/synth_01_cell_count.rst`).

## Using the repository

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `scripts/install_tools.sh` installs the packages that can be
installed and fails on any tool that is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, `signoff run --early` on the placed database, and the four-state, readout-latency, transform-slack and SLVT checks (22.0 minutes in a clean clone with an empty HOME, at commit 7f01fb0) |
| `make test` | the unit tests and the set hand-off check |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make eco`, `make final` | the flow, stage by stage, into `build/flow/` in the variant `FLOW_VARIANT` (default `run12`); the ECO and everything after it go into `VARIANT_eco`, and the second round on the routed layout (`ECO_ROUNDS=2`, the default; 1 stops after the first) goes into `VARIANT_eco2` |
| `make views` | the hand-off views of the final layout into `build/flow/views/VARIANT/` |
| `make update-views` | copies the built LEF and Liberty files into `views/`, to be committed with the layout's records, since sign-off compares the committed ones with the rebuilt ones |
| `make picture` | `runs/routed.png` from the final report's routing image |
| `make checks` | the project's own checks of the built layout (`doc/checks.rst`) |
| `make hold-doc`, `make hold-risks` | regenerate `doc/hold_repair.rst` and `runs/hold_risks.rst` from the final layout |
| `make signoff` | builds the final layout and its views if needed, then runs the full sign-off and `make checks` side by side (`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`) |

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the floorplan, grid and clocks in `doc/floorplan.rst`, the timing
constraints and their exceptions in `doc/constraints.rst`, the integration notes in
`doc/integration.rst`, the hand-off views in `doc/views.rst`, the hold-repair table in
`doc/hold_repair.rst`, the review table in `doc/design_review.rst`, the test plan in
`doc/verification.rst` and the own checks in `doc/checks.rst`. Runs are recorded in `runs/`:
`runs/flow_runs.rst` lists them, `runs/signoff.csv` holds the last recorded sign-off figures, and
the `closure_*` records give each class of violation with its cause and fix.
