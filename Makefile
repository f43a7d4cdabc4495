# Nukus-ULS build

FLOW_HOME    ?= /opt/orfs/flow
FLOW_VARIANT ?= run12
FLOW_WORK    := build/flow
RESULTS      := $(FLOW_WORK)/results/asap7/nukus_uls/$(FLOW_VARIANT)
STAMPS       := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
NUM_CORES    ?= 10

include flow/synth.mk
include project.mk

# The flow's stage targets name no order among themselves, so the flow's make runs one job at a
# time even where this make runs several (a CI run at -j2 started io placement before the global
# placement that it reads).
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(ULS_DONT_USE)"

# Two makes that run stages in one build folder at once write the same logs and results: two
# finish steps of one variant shared one temporary log, and the one that ended second stopped on
# "mv: cannot stat .../6_report.tmp.log" after the other had renamed it. Every recipe line that
# runs stages holds the folder's lock, and a make that finds it taken stops at once (status 75)
# rather than waiting and running stages that the other make has already begun.
# The lock is a plain command prefix, so that the variables set in front of it reach the stage.
$(shell mkdir -p $(FLOW_WORK))
FLOW_LOCK = flock --nonblock --conflict-exit-code 75 $(FLOW_WORK)/stages.lock

.PHONY: synth floorplan place place-gp cts grt route eco final picture views update-views check-floorplan ci-flow clean-flow FORCE

# Stage inputs
# A stage reruns when the content of its own inputs changes or when the stage before it
# was rebuilt. Each stamp holds a digest and is rewritten only when the digest differs.
SYNTH_INPUTS     = $(sort $(wildcard rtl/*.sv rtl/gen/*.sv)) flow/config.mk flow/synth.mk flow/synth_registers.tcl flow/synth_keepdc.tcl
FLOORPLAN_INPUTS = flow/floorplan.mk flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/scan_swap.tcl \
                   constraints/nukus_uls_flow.sdc constraints/nukus_uls_func.sdc
PLACE_INPUTS     = flow/place.mk flow/pins.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
                   flow/supply_connect.tcl
CTS_INPUTS       = flow/cts.mk flow/cts_prepare.tcl flow/post_cts.tcl flow/cts_shift_hold.tcl \
                   flow/set_rc.tcl constraints/nukus_uls_shift.sdc
ROUTE_INPUTS     = scripts/check_overflow.sh flow/grt_layers.tcl
ECO_INPUTS       = flow/eco.tcl constraints/nukus_uls_func.sdc constraints/nukus_uls_shift.sdc
VT_INPUTS        = flow/eco_vt.tcl constraints/nukus_uls_func.sdc constraints/nukus_uls_shift.sdc
VIEWS_INPUTS     = flow/views.tcl flow/views_stage.tcl constraints/nukus_uls_func.sdc constraints/nukus_uls_shift.sdc

$(STAMPS)/%.digest: FORCE
	@mkdir -p $(STAMPS)
	@md5sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$* inputs changed"; fi

# Synthesis
synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.digest
	$(FLOW_LOCK) $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, macros, taps, grid and scan swap
floorplan: $(RESULTS)/2_floorplan.odb

# The floorplan reads the constraints afresh, so that an SDC change needs no new synthesis.
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.digest
	cp constraints/nukus_uls_flow.sdc $(RESULTS)/1_synth.sdc
	$(FLOW_LOCK) $(ORFS) do-floorplan

# Placement
place: $(RESULTS)/3_place.odb

place-gp: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.digest
	$(FLOW_LOCK) $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(FLOW_LOCK) $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree with timing repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.digest
	$(FLOW_LOCK) $(ORFS) do-4_1_cts
	$(FLOW_LOCK) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	grep -q FLW-0946 $(FLOW_WORK)/logs/asap7/nukus_uls/$(FLOW_VARIANT)/4_2_shift_hold.log
	$(FLOW_LOCK) $(ORFS) do-4_cts

# Global routing, then detailed routing only if global routing left no overflow
grt: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.digest
	$(FLOW_LOCK) $(ORFS) do-5_1_grt
	scripts/check_overflow.sh $(FLOW_WORK)/logs/asap7/nukus_uls/$(FLOW_VARIANT)/5_1_grt.log \
	  || { mv $@ $(RESULTS)/5_1_grt-overflow.odb; exit 1; }

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(FLOW_LOCK) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO
# The ECO writes a variant of its own. Its sessions repair both sign-off modes on the
# global-routed database (or on the routed one, with ECO_FROM=5_route), and the flow's own
# steps then route, fill, report and write the GDS. The detailed router routes every net again
# whichever the start, so starting before detailed routing saves one full detailed route.
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/nukus_uls/$(ECO_VARIANT)
LOGS        := $(FLOW_WORK)/logs/asap7/nukus_uls/$(FLOW_VARIANT)
ORFS_ECO     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(ULS_DONT_USE)"

# ECO_FROM is 5_1_grt (global-routed) or 5_route (routed). From the global-routed database the
# round starts with area recovery (steps area and area_check, flow/eco.tcl).
ECO_FROM ?= 5_1_grt

$(ECO_RESULTS)/5_1_grt.odb: $(RESULTS)/$(ECO_FROM).odb $(STAMPS)/eco.digest
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/eco_area.odb $(ECO_RESULTS)/eco_area.swaps
	for step in $(if $(filter 5_1_grt,$(ECO_FROM)),area area_check) func shift route; do \
	  ULS_ECO_STEP=$$step ULS_ECO_FROM=$(ECO_FROM) ULS_ECO_RESULTS=$(ECO_RESULTS) \
	    $(FLOW_LOCK) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco_$$step || exit 1; \
	  grep -q FLW-0953 $(LOGS)/7_eco_$$step.log || exit 1; \
	done
	cp $(RESULTS)/$(ECO_FROM).sdc $(ECO_RESULTS)/5_1_grt.sdc

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_1_grt.odb
	$(FLOW_LOCK) $(ORFS_ECO) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, final report and GDS of the patched block
# The final report's drop analysis is left out. With vectorless activity it put 288 mW on the
# block and read 26.3% on run 7 at the parser's CRC tree (runs/flow_ir_figure.rst); sign-off's
# analysis on the workload is the figure that counts.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(FLOW_LOCK) $(ORFS_ECO) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-finish do-gds

# Second ECO round (ECO_ROUNDS=2, the default)
# Run 9's first round left a 0.48 ps hold miss at FF that only the routed layout's extraction
# showed, and run 12's left 32 loads of one net over the slew limit at FF, which the round's
# functional session splits. The round first balances the clock gates' and SRAM clock buffers'
# subtrees against the free tree on the first round's extraction (step skew, flow/eco.tcl), since
# run 25's layout left clk_core 84.7 ps of skew at SS.
ECO_ROUNDS   ?= 2
ECO2_VARIANT := $(FLOW_VARIANT)_eco2
ECO2_RESULTS := $(FLOW_WORK)/results/asap7/nukus_uls/$(ECO2_VARIANT)
ECO_LOGS     := $(FLOW_WORK)/logs/asap7/nukus_uls/$(ECO_VARIANT)
ORFS_ECO2    = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO2_VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(ULS_DONT_USE)"

$(ECO2_RESULTS)/5_1_grt.odb: $(ECO_RESULTS)/6_final.gds $(STAMPS)/eco.digest
	@mkdir -p $(ECO2_RESULTS)
	rm -f $(ECO2_RESULTS)/eco_skew.odb
	for step in skew func shift route; do \
	  ULS_ECO_STEP=$$step ULS_ECO_FROM=5_route ULS_ECO_RESULTS=$(ECO2_RESULTS) \
	  ULS_ECO_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef \
	    $(FLOW_LOCK) $(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco_$$step || exit 1; \
	  grep -q FLW-0953 $(ECO_LOGS)/7_eco_$$step.log || exit 1; \
	done
	cp $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_1_grt.sdc

$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/5_1_grt.odb
	$(FLOW_LOCK) $(ORFS_ECO2) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	$(FLOW_LOCK) $(ORFS_ECO2) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-finish do-gds

# Hold by threshold swaps on the routed layout (flow/eco_vt.tcl)
# The second round's detailed routing can take a few picoseconds of hold from a path that its
# repair left at the margin on the first round's extraction (flow run 26: 2.8 ps at FF into a
# twiddle SRAM). Cells on such paths take their slower threshold flavour, which has the same
# layout, so the routed database keeps every wire and the variant only writes its final report
# and GDS again.
VT_VARIANT  := $(FLOW_VARIANT)_vt
VT_RESULTS  := $(FLOW_WORK)/results/asap7/nukus_uls/$(VT_VARIANT)
ECO2_LOGS   := $(FLOW_WORK)/logs/asap7/nukus_uls/$(ECO2_VARIANT)
VT_HOLD_MARGIN  ?= 5
VT_SETUP_MARGIN ?= 10
ORFS_VT     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(VT_VARIANT) NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(ULS_DONT_USE)"

$(VT_RESULTS)/5_route.odb: $(ECO2_RESULTS)/6_final.gds $(STAMPS)/vt.digest
	@mkdir -p $(VT_RESULTS)
	for step in func shift; do \
	  ULS_VT_STEP=$$step ULS_VT_RESULTS=$(abspath $(VT_RESULTS)) ULS_VT_SPEF=$(abspath $(ECO2_RESULTS))/6_final.spef \
	  ULS_VT_HOLD_MARGIN=$(VT_HOLD_MARGIN) ULS_VT_SETUP_MARGIN=$(VT_SETUP_MARGIN) \
	    $(FLOW_LOCK) $(ORFS_ECO2) run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl RUN_LOG_NAME_STEM=8_vt_$$step || exit 1; \
	  grep -q FLW-0984 $(ECO2_LOGS)/8_vt_$$step.log || exit 1; \
	done
	cp $(ECO2_RESULTS)/5_route.sdc $(VT_RESULTS)/5_route.sdc

$(VT_RESULTS)/6_final.gds: $(VT_RESULTS)/5_route.odb
	$(FLOW_LOCK) $(ORFS_VT) PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= do-finish do-gds

# The final layout is the threshold swaps' after two rounds, and the first round's after one.
FINAL_VARIANT := $(if $(filter 2,$(ECO_ROUNDS)),$(VT_VARIANT),$(ECO_VARIANT))
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/nukus_uls/$(FINAL_VARIANT)

final: $(FINAL_RESULTS)/6_final.gds

# Layout picture for the README, from the final report's routing image of the ECO variant
# (the image is written by the final report, make final)
ROUTING_IMAGE := $(FLOW_WORK)/reports/asap7/nukus_uls/$(FINAL_VARIANT)/final_routing.webp.png

picture:
	test -f $(ROUTING_IMAGE)
	convert $(ROUTING_IMAGE) -resize 760x404 -colors 128 -strip runs/routed.png

# Hand-off views
# Every file lands in build/flow/views/VARIANT: GDS, LEF abstract, final netlist, SPEF, and an
# SDC, a late and an early Liberty model per mode and corner. VIEW_SOURCE may name another copy
# of the ECO variant's results. It is an absolute path, so that no rule of the flow matches it
# and make views never rebuilds the layout (make final does).
VIEW_SOURCE  ?= $(abspath $(FINAL_RESULTS))
VIEW_THREADS ?= 1
VIEWS        := $(FLOW_WORK)/views/$(FLOW_VARIANT)
VIEW_SDCS    := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS)/nukus_uls_$(mode)_$(corner).sdc))
VIEW_MODELS  := $(VIEW_SDCS:.sdc=.lib)
VIEW_EARLY   := $(VIEW_SDCS:.sdc=_early.lib)
VIEW_COMMIT   = $(shell git log -1 --format=%h -- $(VIEWS_INPUTS))$(shell git diff --quiet HEAD -- $(VIEWS_INPUTS) || echo -modified)
VIEW_SESSION  = ULS_SOURCE=$(VIEW_SOURCE) ULS_VIEWS=$(VIEWS) ULS_RUN=$(FLOW_VARIANT) ULS_COMMIT=$(VIEW_COMMIT) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -exit -threads $(VIEW_THREADS) flow/views.tcl

views: $(VIEWS)/nukus_uls.lef $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_EARLY) $(VIEWS)/nukus_uls.gds $(VIEWS)/nukus_uls.v

$(VIEWS)/nukus_uls.lef $(VIEWS)/nukus_uls.spef &: $(VIEW_SOURCE)/6_final.odb $(STAMPS)/views.digest
	@mkdir -p $(VIEWS)
	ULS_VIEW=layout $(VIEW_SESSION) -log $(VIEWS)/layout.log < /dev/null

$(VIEW_SDCS): $(VIEWS)/nukus_uls_%.sdc: $(VIEWS)/nukus_uls.spef
	ULS_VIEW="sdc $(subst _, ,$*)" $(VIEW_SESSION) -log $(VIEWS)/sdc_$*.log < /dev/null

# The model session writes the model with lumped output tables, and the wire session times the
# output tables again with the block's wire and writes the delivered model.
$(VIEW_MODELS): $(VIEWS)/nukus_uls_%.lib: $(VIEWS)/nukus_uls_%.sdc
	ULS_VIEW="model $(subst _, ,$*)" $(VIEW_SESSION) -log $(VIEWS)/model_$*.log < /dev/null
	ULS_VIEW="wire $(subst _, ,$*)" $(VIEW_SESSION) -log $(VIEWS)/wire_$*.log < /dev/null

$(VIEW_EARLY): $(VIEWS)/nukus_uls_%_early.lib: $(VIEWS)/nukus_uls_%.lib
	ULS_VIEW="early $(subst _, ,$*)" $(VIEW_SESSION) -log $(VIEWS)/early_$*.log < /dev/null

$(VIEWS)/nukus_uls.gds: $(VIEW_SOURCE)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/nukus_uls.v: $(VIEW_SOURCE)/6_final.v
	@mkdir -p $(VIEWS)
	cp $< $@

# Committed views
# Sign-off's rebuilt check compares the LEF and Liberty files in views/ with those of make views,
# so after a new final layout they are copied here and committed with its records.
update-views: views
	cp $(VIEWS)/nukus_uls.lef $(VIEW_MODELS) $(VIEW_EARLY) views/

# Checks of the placed design
check-floorplan: $(RESULTS)/3_place.odb
	MIN_ROUTING_LAYER=$$($(ORFS) print-MIN_ROUTING_LAYER | sed 's/.*: //') \
	MAX_ROUTING_LAYER=$$($(ORFS) print-MAX_ROUTING_LAYER | sed 's/.*: //') \
	ULS_CHECK_ODB=$(RESULTS)/3_place.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	  -log $(FLOW_WORK)/check_floorplan.log < /dev/null

ci-flow:
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/ci_flow.sh

clean-flow:
	rm -rf $(FLOW_WORK)

FORCE:
