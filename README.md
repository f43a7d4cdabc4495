# Nukus-ULS

Nukus-ULS is the trigger-based uplink sequencer of a single-stream Wi-Fi 6/7 client chip. It
parses the access point's trigger frame, builds the HE or EHT trigger-based PPDU that the
trigger asks for (LDPC coding, BPSK to 4096-QAM, any resource unit of an 80 MHz channel), and
hands it to the RF as 12-bit I/Q samples at 80 Msps, with the first sample exactly one SIFS
after the trigger ended on air. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs.

![Routed layout](runs/routed.png)

The design is **not signed off**. The block has been through a second full pass to GDS (flow
run 7), with a scripted timing ECO on the global-routed database, and a complete sign-off run on
that layout ended SIGNOFF FAIL with 22 checks passing. Hold is met in both modes at SS, TT and
FF, and gate-level simulation, equivalence with the synthesized netlist, LVS, routing, power
and crossings pass, as do every item of the clock and electrical checks (those two failed only
on run 4's pending rows, which nothing failed any more). Four items stay open: setup at SS
misses by 33.5 ps on the output rotator, the VSS drop reads 2.14% at the descriptor SRAM, the
DRC deck finds M7 width markers in the SRAM supply stacks, and the RTL comparison finds
registers it cannot match. `signoff/pending` gives each with its figure and cause.

The RTL is frozen at commit f6eb22e, which adds one register ahead of the rotator's products
for the setup miss. Run 7 was built from the RTL before that change, so its layout is one RTL
commit behind. Flow run 8 takes the frozen RTL, with synthesis keeping state machine encodings
and the SRAM grid's via-column limit, through global routing: setup reads -0.44 ps there on
global-routing parasitics (run 7: -75.4 ps), with no overflow (`runs/flow_08_frozen_rtl.rst`).
Its ECO, detailed routing and sign-off are not done yet, so the table below is run 7's.

## Targets and results

Layout and sign-off figures come from flow run 7 and its sign-off run, built from the RTL of
commit f288b38 (unchanged up to commit 40c478a) with the flow of commit 9b25ccd. Bench figures
are the sign-off run's, on that RTL. Where the frozen RTL (f6eb22e) gives another figure, it is
given in brackets, from `signoff run --only lock,design,bench` and `scripts/readout_latency.py`.

| Target | Limit | Measured | From |
|---|---|---|---|
| 1,024-point transform | at most 5,200 core cycles | 5,146 | bench `test=workload` |
| 1,024-point data-symbol fill | at most 13,600 core cycles | 1,350 | bench `test=workload` |
| Trigger's last word to first legacy sample queued | at most 2,000 core cycles | 1,534 (frozen RTL 1,535) | bench `test=workload` |
| Symbol-bank read to output FIFO write | at most 7 core cycles | 6 (frozen RTL 7) | `scripts/readout_latency.py` |
| Release on the programmed sample count | exact | exact in every response | bench, all runs |
| Least transform slack, eight 1x LTFs | not negative | 2,116 core cycles (model 2,102) | `scripts/transform_slack.py` |
| Cells | about 50,000 (estimate), ceiling 100,000 | 95,788 after synthesis, 103,117 placed with tree and repair | sign-off `size` and `placement`, flow run 7 |
| SLVT share | at most 25% of cells | 7.9% of all cells, 20.0% without taps, fill and decap | `scripts/slvt_share.py`, flow run 7 |
| Setup at SS, both modes | met | functional -33.5 ps on 27 of 27,719 endpoints (transport register into the output rotator); shift +4,334 ps | sign-off `slack`, flow run 7 |
| Hold at SS, TT and FF, both modes | met | met: functional +16.0, +8.4 and +3.3 ps; shift +14.2, +6.1 and +3.2 ps | sign-off `slack`, flow run 7 |
| Hold-repair cells | at most 10% of standard-cell area | 4.04% (5,655 cells, 569.4 um2), by clock pair, mode and corner in `runs/flow_07_second_pass.rst` | `scripts/hold_table.tcl` on the final database with its extraction, flow run 7 |
| Clock insertion and skew, every clock | at most 350 ps and 80 ps | met: 316.4 ps and 59.9 ps at worst (clk_scan, shift SS) | `scripts/tree_report.tcl` on the final database with its extraction, flow run 7 |
| Outline | 2:1, west to east, 52% utilization | 280.80 x 142.56 um die, 50.2% after routing | sign-off `placement`, flow run 7 |
| Signals M1 to M7, grid on M8 and M9 | as stated | held; no signal wire above M7 | sign-off `routing`, flow run 7 |
| Scan chains | 16 on the south edge, lengths within 5% | 16 of 843 to 844 flops; a pattern shifts through every chain of the routed netlist | `scripts/scan_chains.py`, `scripts/scan_shift.py`, flow run 7 |
| Router violations | none | 0 | flow run 7, sign-off `routing` |
| DRC | no class of error beyond a stock block's | 19 markers of rule M7.W.2 (SRAM supply stacks) | sign-off `drc`, flow run 7 |
| Static IR drop per rail | at most 2% | VDD 1.77%, VSS 2.14% (descriptor SRAM) at 60.1 mW | sign-off `ir` and `power`, flow run 7 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 22 passed; rtl, ir, drc and slack fail, and clocks and electrical fail only on pending rows of run 4 that run 7 no longer needed (since removed) | `signoff run signoff/nukus_uls.toml`, flow run 7 |

## Closed and open

Closed: the specification and its review table (`doc/`), the bit-exact Python model
(`model/uls_model/`), the RTL of every unit at full size (`rtl/`, frozen), the top-level
testbench (twelve runs, every sample checked against the model; mutants 26 of 30 and 16 of 20
in control logic; lines 99.1% and branches 97.3% with the four generated constant tables
excluded), the constraints by mode, the flow from synthesis to GDS with the timing ECO, the
hand-off views (`make views`: GDS, LEF, Liberty for both modes at SS, TT and FF, SPEF, netlist
and SDC), hold in both modes at every corner, the clock trees, scan, and the own checks listed
in `doc/checks.rst`, all of which pass on run 7.

Open:

- setup at SS on the rotator (-33.5 ps in run 7); the register that answers it is in the frozen
  RTL, uses the last spare cycle of the readout bound, and in run 8 took the block to -0.44 ps at
  global routing, but no layout with it has been through sign-off;
- the VSS drop at the descriptor SRAM (2.14% against 2%, every bank and cell under 0.5%), where
  the grid stacked only four of the macro's 28 supply bars under each M9 strap;
- the M7 width markers, which come from the SRAM grid's M4-to-M8 via stacks; the grid now
  limits those arrays to four columns, which left no wide pad when it was built again on run 7's
  floorplan, but no layout with it has been through sign-off;
- the RTL comparison: 7 registers proved different and 6,522 not matched, while equivalence
  with the synthesized netlist and gate-level simulation pass; Yosys had recoded
  `u_ldpc.data_tones` into one-hot flops under the binary register's names, and run 8 keeps the
  encodings (`-nofsm`), not yet through sign-off;
- the ECO starts from the global-routed database, because the detailed router routes every net
  again whatever it is given; a round on the routed database costs a full detailed route;
- the ECO's slew repair of the test inputs (`scan_mode`) was added after run 7 and has run only
  in a scratch session;
- the bank registers are not fenced into their channels (flow run 5 tried it at placement);
- the design is about twice the planned cell count (`runs/synth_01_cell_count.rst`).

## Using the repository

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `scripts/install_tools.sh` installs the packages that can be
installed and fails on any tool that is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, `signoff run --early` on the placed database, and the four-state, readout-latency, transform-slack and SLVT checks (25 minutes in a clean clone with an empty HOME, at commit b5deff4) |
| `make test` | the unit tests and the set hand-off check |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make eco`, `make final`, `make views` | the flow, stage by stage, into `build/flow/`; the ECO and everything after it go into the variant `run7_eco` |
| `make picture` | `runs/routed.png` from the final report's routing image |
| `make checks` | the project's own checks of the built layout (`doc/checks.rst`) |
| `make signoff` | builds the final layout if needed, runs the full sign-off and then `make checks` |

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the floorplan, grid and clocks in `doc/floorplan.rst`, the integration
notes in `doc/integration.rst`, the review table in `doc/design_review.rst`, the test plan in
`doc/verification.rst` and the own checks in `doc/checks.rst`. Runs are recorded in `runs/`.
