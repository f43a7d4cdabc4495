# Nukus-ULS

Nukus-ULS is the trigger-based uplink sequencer of a single-stream Wi-Fi 6/7 client chip. It
parses the access point's trigger frame, builds the HE or EHT trigger-based PPDU that the
trigger asks for (LDPC coding, BPSK to 4096-QAM, any resource unit of an 80 MHz channel), and
hands it to the RF as 12-bit I/Q samples at 80 Msps, with the first sample exactly one SIFS
after the trigger ended on air. It is one flat ASAP7 block at 1.0 GHz with 14 SRAMs.

![Routed layout](runs/routed.png)

The design is **not signed off**. The RTL and its testbench are complete and pass, and the
block has been taken once through clock trees, routing and GDS (flow run 4). The first full
sign-off run on that database had judged part of its checks when these figures were taken:
lock, size, placement, structure, grid, design, crossings, lvs, parasitics, corners, bench,
sdc, constrained and exceptions pass; slack, electrical and clocks fail by small margins (below).
The other checks (drc, equivalence, gate-level simulation, power, IR drop, routing and the
rest) have no verdict on this database yet. `signoff/pending` lists every known miss.

## Targets and results

Bench and readout-latency figures come from the RTL with the output rotator's sample register
(the commit after 9b25ccd). Layout figures come from flow run 4, built from the RTL of commit
7ca2fbe. Of the later RTL commits, 3cdb0a4 rewrites two statements for Icarus with the same
logic, and the sample register (one more stage ahead of the rotator's products) has not been
through the flow yet.

| Target | Limit | Measured | From |
|---|---|---|---|
| 1,024-point transform | at most 5,200 core cycles | 5,146 | bench `test=workload` |
| 1,024-point data-symbol fill | at most 13,600 core cycles | 1,350 | bench `test=workload` |
| Trigger's last word to first legacy sample queued | at most 2,000 core cycles | 1,535 | bench `test=workload` |
| Symbol-bank read to output FIFO write | at most 7 core cycles | 7 | `scripts/readout_latency.py` |
| Release on the programmed sample count | exact | exact in every response | bench, all runs |
| Cells | about 50,000 (estimate), ceiling 100,000 | 96,188 after synthesis, 108,129 placed with tree and repair | `make synth`, flow run 4 |
| SLVT share | at most 25% of cells | 7.4% after the tree | `scripts/slvt_share.py`, flow run 4 |
| Setup at SS, both modes | met | functional -4.9 ps on 6 endpoints (output rotator); shift met | sign-off `slack`, flow run 4 |
| Hold at SS, TT and FF, both modes | met | functional met at all three; shift met at SS, -4.2 ps at TT and -14.7 ps at FF (MAC FIFO Gray pointer into its synchronizer) | sign-off `slack`, flow run 4 |
| Hold-repair cells | at most 10% of standard-cell area | 4.11% (5,655 cells, 577 um2), by clock pair, mode and corner in `runs/flow_05_clock_tree_and_routing.rst` | `scripts/hold_table.tcl` on the tree database, flow run 4 |
| Clock insertion and skew, every clock | at most 350 ps and 80 ps | missed: 420.5 ps and 159.5 ps at worst (estimated wires, SRAM clock pins counted) | `scripts/tree_report.tcl` on the tree database, flow run 4 |
| Outline | 2:1, west to east, 52% utilization | 280.80 x 142.56 um die, 50.2% after routing | `doc/floorplan.rst`, flow run 4 |
| Signals M1 to M7, grid on M8 and M9 | as stated | held by the flow and `scripts/check_floorplan.tcl` | flow run 4 |
| Scan chains | 16 on the south edge, lengths within 5% | 16 of 843 to 844 flops | `scripts/scan_chains.py` |
| Router violations | none | 0 at the end of detailed routing | flow run 4 |
| Static IR drop per rail | at most 2% | not judged yet | sign-off `ir` |
| Sign-off | SIGNOFF PASS | open | `signoff run signoff/nukus_uls.toml` |

## Closed and open

Closed: the specification and its review table (`doc/`), the bit-exact Python model
(`model/uls_model/`), the RTL of every unit at full size (`rtl/`), the top-level testbench
(twelve runs, every sample checked against the model; mutants 26 of 30 and 16 of 20 in control
logic; lines 99.1% and branches 97.3% with the four generated constant tables excluded), the
constraints by mode, the least transform slack measured on the RTL by an own check (2,116 core
cycles in `eight_ltfs` against the model's 2,102), and the flow through placement (placed
clk_core slack +0.3 ps at SS).

Open:

- sign-off of the routed block: setup misses by 4.9 ps at SS, shift-mode hold by up to
  14.7 ps at FF, four pins break the slew limit, and five clock pins reach 65 ps of slew at TT
  against 60; the fix is a scripted ECO on the routed database, which is not written yet;
- the layout with the output rotator's sample register, which answers a setup miss of about
  60 ps at SS after the clock tree on the paths into the rotator's products, and which uses the
  last spare cycle of the readout bound;
- the clock trees miss 350 ps insertion and 80 ps skew in the own report (SRAM clock pins and
  the balance of the small trees at FF);
- the hold-repair table and the tree figures on the final database with extracted parasitics;
- the hand-off views beyond the GDS (LEF, Liberty for both modes, SPEF by corner), which
  `make views` builds but which have not been checked against sign-off's `rebuilt` rule;
- the bank registers are not yet fenced into their channels (flow run 5 tried it at placement);
- the design is about twice the planned cell count (`runs/synth_01_cell_count.rst`).

The RTL is not frozen yet.

## Using the repository

Tools: the `signoff` command (the project's sign-off, required), OpenROAD-flow-scripts with its
ASAP7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout and Python 3 with NumPy. `scripts/install_tools.sh` installs the packages that can be
installed and fails on any tool that is missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its floorplan check, `signoff run --early` on the placed database, and the four-state, readout-latency, transform-slack and SLVT checks (22 minutes in a clean clone before the transform-slack check, which adds about 50 s) |
| `make test` | the unit tests and the set hand-off check |
| `python3 tests/gen_cases.py` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make views` | the flow, stage by stage, into `build/flow/` |
| `make checks` | the project's own checks of the built layout (`doc/checks.rst`) |
| `make signoff` | the full sign-off run |

The specification is `doc/specification.rst`, with the ports and registers in
`doc/interface.rst`, the floorplan, grid and clocks in `doc/floorplan.rst`, the integration
notes in `doc/integration.rst`, the review table in `doc/design_review.rst`, the test plan in
`doc/verification.rst` and the own checks in `doc/checks.rst`. Runs are recorded in `runs/`.
