# Nukus-ULS

Nukus-ULS is the trigger-based uplink sequencer of a single-stream Wi-Fi 6/7 client chip. It
parses the access point's trigger frame, builds the HE or EHT trigger-based PPDU that the
trigger asks for (LDPC coding, BPSK to 4096-QAM, any resource unit of an 80 MHz channel), and
hands it to the RF as 12-bit I/Q samples at 80 Msps, with the first sample exactly one SIFS
after the trigger ended on air. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs.

![Routed layout](runs/routed.png)

The design is **not signed off**. Flow run 9 takes the frozen RTL (commit f6eb22e) to GDS on
the outline that 52% utilization gives, with the timing ECO before detailed routing and a second
ECO round on the routed layout (variant `run9_eco2`). Sign-off of that final layout passed 28
checks and failed only on two pending rows of hold misses that the second round had repaired
(both rows are now removed); the RTL comparison is open. Setup at SS is met (+15.4 ps), hold is
met at SS, TT and FF in both modes (+7.7 ps at worst), the static drop is under 0.9% on both
rails, the DRC deck finds no error beyond a stock block's, and routing, LVS, crossings,
equivalence with the synthesized netlist, gate-level simulation, power, clocks and electrical
rules pass. What is left: the project's tree check reads 87.5 ps of clk_scan skew against 80, and
the RTL comparison cannot pair registers that synthesis merged or dropped. `signoff/pending`
gives the open sign-off item with its figure and cause.

The next full run (flow run 10, the Makefile's default) adds the settings that came out of run
9: synthesis keeps every register and the registers after constant tables, and the root chains
of the small clock trees are chosen for clk_scan's spread. It has not been built.

## Targets and results

Figures come from flow run 9 with its second ECO round (flow of commit 3c58d2f, first ECO of
commit 914581c, second round of commit 1f6ee9e, RTL frozen at f6eb22e): the sign-off run
`signoff run signoff/nukus_uls.toml -D variant=run9 -D final=run9_eco2` and
`make checks FLOW_VARIANT=run9 ECO_ROUNDS=2`. Bench figures are the sign-off run's.
`runs/signoff.csv` holds the recorded figures of the first round's sign-off (`final=run9_eco`).

| Target | Limit | Measured | From |
|---|---|---|---|
| 1,024-point transform | at most 5,200 core cycles | 5,146 | bench `test=workload` |
| 1,024-point data-symbol fill | at most 13,600 core cycles | 1,350 | bench `test=workload` |
| Trigger's last word to first legacy sample queued | at most 2,000 core cycles | 1,535 | bench `test=workload` |
| Symbol-bank read to output FIFO write | at most 7 core cycles | 7 | `scripts/readout_latency.py` |
| Release on the programmed sample count | exact | exact in every response | bench, all runs |
| Least transform slack, eight 1x LTFs | not negative | 2,116 core cycles (model 2,102) | `scripts/transform_slack.py` |
| Cells | about 50,000 (estimate); planned size 100,000 | 96,013 after synthesis, 103,791 in the final layout (taps and fill left out) | sign-off `size`, `scripts/slvt_share.py` |
| SLVT share | at most 25% of cells | 7.9% of all cells, 18.9% without taps, fill and decap | `scripts/slvt_share.py` |
| Setup at SS, both modes | met | met: functional +15.4 ps (LDPC parity store), shift +4,352 ps | sign-off `slack` |
| Hold at SS, TT and FF, both modes | met | met: functional +20.8, +15.7 and +10.0 ps; shift +12.9, +11.4 and +7.7 ps (the first round had missed by 0.48 ps at FF on one endpoint) | sign-off `slack` |
| Hold-repair cells | at most 10% of standard-cell area | 3.89% (5,480 cells, 551.7 um2), by clock pair, mode and corner in `doc/hold_repair.rst` | `scripts/hold_table.tcl` on the final database with its extraction |
| Clock insertion and skew, every clock | at most 350 ps and 80 ps | insertion 332.5 ps at worst; skew met for every functional clock (69 ps clk_core at SS), **87.5 ps for clk_scan** in shift mode at SS | `scripts/tree_report.tcl` on the final database with its extraction |
| Outline | 2:1, west to east, 52% utilization | 276.48 x 140.40 um die (38,818 um2 against the 38,900 goal), 52.02% on the final database | sign-off `placement` and `goals`, `scripts/check_floorplan.tcl` |
| Signals M1 to M7, grid on M8 and M9 | as stated | held; no signal wire above M7 | sign-off `routing` |
| Scan chains | 16 on the south edge, lengths within 5% | 16 of 846 flops; a pattern shifts through every chain of the routed netlist | `scripts/scan_chains.py`, `scripts/scan_shift.py` |
| Router violations | none | 0 (detailed routing 67 minutes, and 63 for the second round) | flow run 9, sign-off `routing` |
| DRC | no class of error beyond a stock block's | none (84 of 420 windows sampled) | sign-off `drc` |
| Static IR drop per rail | at most 2% | VDD 0.85% (bank SRAM), VSS 0.82% (descriptor SRAM) at 60.4 mW | sign-off `ir` and `power` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 28 passed; slack failed only on the two hold rows of the pending list, which nothing failed any more (removed); rtl open | `signoff run signoff/nukus_uls.toml` |

## Closed and open

Closed: the specification and its review table (`doc/`), the bit-exact Python model
(`model/uls_model/`), the RTL of every unit at full size (`rtl/`, frozen), the top-level
testbench (twelve runs, every sample checked against the model), the constraints by mode with
every exception and its proof in `doc/constraints.rst`, the flow from synthesis to GDS with the
timing ECO, setup at SS, hold at every corner in both modes, the static drop, DRC, the 52% outline,
hold-repair area, scan, the
hand-off views (`make views`: GDS, LEF, Liberty for both modes at SS, TT and FF, SPEF, netlist
and stand-alone SDCs; the LEF and Liberty files are committed in `views/` and sign-off compares
them with the rebuilt ones), the integration notes, and the own checks listed in
`doc/checks.rst`, which pass on run 9 except the tree report.

Open:

- clk_scan's skew in shift mode at SS, 87.5 ps against 80: clk_cfg's latest registers are
  clocked 19 ps after clk_core's; the root chains are now chosen for the spread of all four
  trees together, which takes one buffer off clk_cfg's chain on run 9's placement, and the next
  full run has it;
- the RTL comparison: run 9 leaves 208 RTL registers without a partner; synthesis now keeps
  every register (13 constant or repeated bits remain, `runs/closure_rtl.rst`), and the full
  layout with it is run 10;
- the closing run from a clean checkout (`make signoff`) has not been run; it builds run 10 with
  both ECO rounds (`ECO_ROUNDS` is 2 by default since run 9 needed the second round for hold);
- the flow's own shift-mode hold sessions do not time the registers behind the five clock gates
  (OpenSTA passes no rising edge through a gate whose test enable is held at 1); sign-off times
  them;
- the Liberty models carry only the latest clock-to-output of each arc, so hold at the chip on
  a path from a block output is optimistic (`doc/views.rst`);
- the design is about twice the first cell estimate (`runs/synth_01_cell_count.rst`).

## Using the repository

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `scripts/install_tools.sh` installs the packages that can be
installed and fails on any tool that is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, `signoff run --early` on the placed database, and the four-state, readout-latency, transform-slack and SLVT checks (24.4 minutes in a clean clone with an empty HOME, at commit c16ac4f) |
| `make test` | the unit tests and the set hand-off check |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make eco`, `make final` | the flow, stage by stage, into `build/flow/` in the variant `FLOW_VARIANT` (default `run12`); the ECO and everything after it go into `VARIANT_eco`, and the second round on the routed layout (`ECO_ROUNDS=2`, the default; 1 stops after the first) goes into `VARIANT_eco2` |
| `make views` | the hand-off views of the final layout into `build/flow/views/VARIANT/` |
| `make picture` | `runs/routed.png` from the final report's routing image |
| `make checks` | the project's own checks of the built layout (`doc/checks.rst`) |
| `make hold-doc`, `make hold-risks` | regenerate `doc/hold_repair.rst` and `runs/hold_risks.rst` from the final layout |
| `make signoff` | builds the final layout and its views if needed, runs the full sign-off and then `make checks` |

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the floorplan, grid and clocks in `doc/floorplan.rst`, the timing
constraints and their exceptions in `doc/constraints.rst`, the integration notes in
`doc/integration.rst`, the hand-off views in `doc/views.rst`, the hold-repair table in
`doc/hold_repair.rst`, the review table in `doc/design_review.rst`, the test plan in
`doc/verification.rst` and the own checks in `doc/checks.rst`. Runs are recorded in `runs/`:
`runs/flow_runs.rst` lists them, `runs/signoff.csv` holds the last recorded sign-off figures, and
the `closure_*` records give each class of violation with its cause and fix.
