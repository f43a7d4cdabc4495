# Hold repair in scan shift mode, after the tree

# In shift mode clk_scan runs through all four trees, so the crossings between them become
# same-clock paths with a hold check that the functional SDC never makes. The repair sees the
# tree database with the shift constraints alone and adds delay cells only.
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
file copy -force $::env(ULS_SHIFT_SDC) $::env(RESULTS_DIR)/4_shift.sdc
load_design 4_1_cts.odb 4_shift.sdc
estimate_parasitics -placement
report_worst_slack -min -digits 1

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
utl::info FLW 946 "Shift-mode hold repair done."
