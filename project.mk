# Tests, checks and the CI entry point
.DEFAULT_GOAL := views

SIGNOFF_JOBS ?= 6
PLACED_GP    = $(RESULTS)/3_3_place_gp.odb

.PHONY: ci test cases checks signoff-bench signoff-early signoff

# Unit tests
test:
	bash tests/unit/front/run.sh
	python3 tests/unit/reset/run.py
	python3 tests/unit/control/run.py
	bash tests/unit/ldpc/run.sh
	python3 tests/unit/mapper/run_mapper.py
	python3 tests/unit/ifft/run_ifft.py
	python3 tests/unit/output/run.py
	python3 model/uls_model/schedule.py
	FLOW_HOME=$(FLOW_HOME) python3 tests/unit/eco/run.py

cases:
	python3 tests/gen_cases.py

# ECO net split on synthetic placed nets
.PHONY: test-eco-split

test-eco-split:
	FLOW_HOME=$(FLOW_HOME) python3 tests/unit/eco/run.py

signoff-bench:
	signoff run signoff/nukus_uls.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci_function -j $(SIGNOFF_JOBS)

signoff-early: ci-flow
	signoff run signoff/nukus_uls.toml --early $(PLACED_GP) --out build/signoff/ci_early -j $(SIGNOFF_JOBS)

# The function track (unit tests, the function checks of sign-off and the simulation-based own
# checks) runs beside the layout track (synthesis; then the flow through global placement with
# its early sign-off, and the SLVT count and the product proof of the synthesized netlist). The
# layout track synthesizes before anything else reads the netlist, so that no two make processes
# build the same stage.
PROVE_JOBS ?= $(NUM_CORES)

.PHONY: ci-function ci-layout ci-synth-checks

ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function:
	$(MAKE) test
	$(MAKE) signoff-bench
	python3 scripts/fourstate.py
	python3 scripts/readout_latency.py
	python3 scripts/transform_slack.py

ci-layout:
	$(MAKE) synth
	$(MAKE) -j2 signoff-early ci-synth-checks

ci-synth-checks:
	python3 scripts/slvt_share.py $(RESULTS)/1_2_yosys.v
	$(MAKE) prove-products PROVE_JOBS=4

# Own checks of the built layout
checks:
	status=0; \
	python3 scripts/fourstate.py || status=1; \
	python3 scripts/readout_latency.py || status=1; \
	python3 scripts/transform_slack.py || status=1; \
	python3 scripts/slvt_share.py $(FINAL_RESULTS)/6_final.odb || status=1; \
	python3 scripts/scan_chains.py $(FINAL_RESULTS)/6_final.odb || status=1; \
	python3 scripts/scan_shift.py $(FINAL_RESULTS)/6_final.odb || status=1; \
	MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed 's/.*: //') \
	MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed 's/.*: //') \
	ULS_CHECK_STAGE=final ULS_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl < /dev/null || status=1; \
	ULS_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb ULS_CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/tree_report.tcl || status=1; \
	ULS_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb ULS_CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	ULS_RUN_NAME=$(FINAL_VARIANT) openroad -no_init -no_splash -exit scripts/hold_table.tcl || status=1; \
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_views.py --views $(VIEWS) --odb $(VIEW_SOURCE)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory check-output-loads || status=1; \
	$(MAKE) --no-print-directory prove-products-layout || status=1; \
	exit $$status

# Output tables of the models away from each port's own load
# Every output of each model is timed with 0, 10 and 40 fF added on the port and the SPEF read
# again at each load, one session per mode and corner, all six side by side, and the summary
# fails where an earliest arrival lies more than 0.5 ps below the early model or a latest one
# more than 0.5 ps above the model.
.PHONY: check-output-loads
OUTPUT_LOADS_WORK = build/output_loads

check-output-loads:
	rm -rf $(OUTPUT_LOADS_WORK); mkdir -p $(OUTPUT_LOADS_WORK)
	status=0; pids=""; \
	for mode in func shift; do for corner in SS TT FF; do \
	  ULS_DB=$(VIEW_SOURCE)/6_final.odb ULS_SPEF=$(VIEWS)/nukus_uls.spef ULS_VIEWS=$(VIEWS) \
	  ULS_MODE=$$mode ULS_CORNER=$$corner ULS_LOADS="0 10 40" ULS_CALCULATORS=dmp_ceff_elmore \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TMPDIR=/tmp \
	  openroad -no_init -no_splash -exit -threads 1 scripts/output_load_sweep.tcl \
	    > $(OUTPUT_LOADS_WORK)/$${mode}_$$corner.log 2>&1 < /dev/null & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	python3 scripts/output_load_summary.py $(OUTPUT_LOADS_WORK)/*.log --loads 0 10 40 || status=1; \
	exit $$status

# From a clean checkout this builds the block to its final GDS, ECO included, and its views,
# runs the full sign-off and the project's own checks of the same layout. The two read the
# same files and run side by side. The proof of the points that sign-off left undecided needs
# its points file, so it runs after sign-off has ended. The sign-off log is printed last, also
# when something failed. SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
# The views' sessions have one thread each and run VIEW_JOBS at a time.
SIGNOFF_FLAGS ?=
VIEW_JOBS     ?= 6

signoff: final
	$(MAKE) -j$(VIEW_JOBS) views
	@mkdir -p $(FLOW_WORK)
	status=0; \
	signoff run signoff/nukus_uls.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(FLOW_WORK)/signoff.log 2>&1 & pid=$$!; \
	$(MAKE) checks || status=1; \
	wait $$pid || status=1; \
	$(MAKE) --no-print-directory prove-undecided || status=1; \
	cat $(FLOW_WORK)/signoff.log; \
	exit $$status

# Generated hold pages
# Both read the final database of the ECO variant with its extraction. The risk record also reads
# the tree and global-routing databases to tell which repair added each cell.
.PHONY: hold-doc hold-risks

hold-doc:
	ULS_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb ULS_CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef \
	ULS_RUN_NAME=$(FINAL_VARIANT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/hold_table.tcl < /dev/null

hold-risks:
	ULS_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb ULS_CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef \
	ULS_RISK_TREE_ODB=$(RESULTS)/4_cts.odb ULS_RISK_ROUTE_ODB=$(RESULTS)/5_1_grt.odb \
	ULS_RUN_NAME=$(FINAL_VARIANT) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/hold_risks.tcl < /dev/null

# Multiplier registers against the RTL
# Every register loaded from a product is proved equal to the RTL on the synthesized netlist,
# with the registers around it as cut points. The mutant run changes the gate that drives one
# product bit and passes only if the check reports exactly that register.
.PHONY: prove-products prove-products-mutant

PRODUCT_RTL  = $(sort $(wildcard rtl/*.sv rtl/gen/*.sv))
MUTANT_FLOP ?= u_ifft.u_engine.u_butterfly.rr_q[2][10]$$_DFF_P_
MUTANT_REGISTER = $(shell echo '$(MUTANT_FLOP)' | sed -E 's/(\[[0-9]+\])?\$$_[A-Z0-9_]+_$$//')

prove-products: $(RESULTS)/1_synth.odb
	libraries=$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
	python3 scripts/prove_products.py --netlist $(RESULTS)/1_2_yosys.v --liberty $$libraries \
	  --rtl $(PRODUCT_RTL) --work build/prove_products --jobs $(PROVE_JOBS)

prove-products-mutant: $(RESULTS)/1_synth.odb
	libraries=$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
	python3 scripts/prove_products.py --netlist $(RESULTS)/1_2_yosys.v --liberty $$libraries \
	  --rtl $(PRODUCT_RTL) --work build/prove_products_mutant --jobs $(NUM_CORES) \
	  --mutate '$(MUTANT_FLOP)' | tee build/prove_products_mutant.log; \
	grep ' DIFFERS ' build/prove_products_mutant.log > build/prove_products_mutant.differs; \
	test "$$(wc -l < build/prove_products_mutant.differs)" -eq 1 && \
	grep -qF '$(MUTANT_REGISTER) ' build/prove_products_mutant.differs

# The same proof on the final layout's netlist. Scan flops are modelled with their test enable
# (SE) at 0, as in the functional mode, and product register bits that the floorplan step
# removed as unused are listed (ABSENT) rather than failed. The mutant run changes the gate in
# front of the same product bit in a copy of the layout's netlist. Neither builds the layout: a
# missing netlist fails the proof.
.PHONY: prove-products-layout prove-products-layout-mutant

prove-products-layout:
	libraries=$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
	python3 scripts/prove_products.py --netlist $(FINAL_RESULTS)/6_final.v --liberty $$libraries \
	  --rtl $(PRODUCT_RTL) --work build/prove_products_layout --jobs $(NUM_CORES) \
	  --scan-enable-low SE --allow-absent

prove-products-layout-mutant:
	libraries=$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
	python3 scripts/prove_products.py --netlist $(FINAL_RESULTS)/6_final.v --liberty $$libraries \
	  --rtl $(PRODUCT_RTL) --work build/prove_products_layout_mutant --jobs $(NUM_CORES) \
	  --scan-enable-low SE --allow-absent --mutate '$(MUTANT_FLOP)' | tee build/prove_products_layout_mutant.log; \
	grep ' DIFFERS ' build/prove_products_layout_mutant.log > build/prove_products_layout_mutant.differs; \
	test "$$(wc -l < build/prove_products_layout_mutant.differs)" -eq 1 && \
	grep -qF '$(MUTANT_REGISTER) ' build/prove_products_layout_mutant.differs

# Registers that sign-off's comparison leaves undecided
# Sign-off's rtl check writes the compare points it rests on random cycles to points.txt of its
# run. The same proof covers every register bit listed there, products or not, on the final
# layout's netlist in the functional mode. The scan lockup latches it lists are accepted by name
# and counted. A listed bit without a flop in the netlist fails unless UNDECIDED_ABSENT names
# it, and a missing points file or netlist fails. The mutant run changes the gate in front
# of one bit of the parser's CRC and passes only if exactly that register is reported.
.PHONY: prove-undecided prove-undecided-mutant

UNDECIDED_POINTS  ?= build/signoff/nukus_uls/rtl/points.txt
UNDECIDED_NETLIST ?= $(FINAL_RESULTS)/6_final.v
UNDECIDED_ABSENT  ?=
UNDECIDED_MUTANT_FLOP ?= u_parser.crc[18]$$_SDFFE_PP1P_
UNDECIDED_MUTANT_REGISTER = $(shell echo '$(UNDECIDED_MUTANT_FLOP)' | sed -E 's/(\[[0-9]+\])?\$$_[A-Z0-9_]+_$$//')

prove-undecided:
	libraries=$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
	python3 scripts/prove_products.py --netlist $(UNDECIDED_NETLIST) --liberty $$libraries \
	  --rtl $(PRODUCT_RTL) --points $(UNDECIDED_POINTS) --work build/prove_undecided \
	  --jobs $(NUM_CORES) --scan-enable-low SE $(if $(UNDECIDED_ABSENT),--allow-absent $(foreach bit,$(UNDECIDED_ABSENT),'$(bit)'))

prove-undecided-mutant:
	libraries=$$($(ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
	python3 scripts/prove_products.py --netlist $(UNDECIDED_NETLIST) --liberty $$libraries \
	  --rtl $(PRODUCT_RTL) --points $(UNDECIDED_POINTS) --work build/prove_undecided_mutant \
	  --jobs $(NUM_CORES) --scan-enable-low SE --mutate '$(UNDECIDED_MUTANT_FLOP)' \
	  | tee build/prove_undecided_mutant.log; \
	grep ' DIFFERS ' build/prove_undecided_mutant.log > build/prove_undecided_mutant.differs; \
	test "$$(wc -l < build/prove_undecided_mutant.differs)" -eq 1 && \
	grep -qF '$(UNDECIDED_MUTANT_REGISTER) ' build/prove_undecided_mutant.differs

# Margins between clk_cfg and clk_core, for the integration notes (section Clocks). A measurement,
# not a check: it reads the final layout with the delivered functional SDC of each corner.
.PHONY: clock-window

clock-window:
	ULS_CHECK_ODB=$(FINAL_RESULTS)/6_final.odb ULS_CHECK_SPEF=$(FINAL_RESULTS)/6_final.spef \
	ULS_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit scripts/clock_window.tcl < /dev/null
