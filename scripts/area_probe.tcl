# Area that downsizing would recover on a placed or global-routed database (func, SS)
#
# ULS_PROBE_ODB and ULS_PROBE_SDC name the database and its SDC. ULS_PROBE_MODE is "sizedown"
# (every logic cell whose outputs have at least ULS_PROBE_SLACK ps of setup slack and drive at
# most ULS_PROBE_FANOUT pins takes the smallest cell of its drive family) or "recover_power"
# (the resizer's power recovery over every path). Slacks come from placement estimates. The
# probe changes no file.
read_db $::env(ULS_PROBE_ODB)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_sdc $::env(ULS_PROBE_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cell_area {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set total [expr {$total + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {$total / $dbu / $dbu}]
}

proc report_probe {label} {
  puts [format "AREA_PROBE %s: cells %.1f um2" $label [cell_area]]
  report_worst_slack -max -digits 1
  report_checks -path_delay max -format end
  report_tns -digits 1
  set channel [file tempfile report]
  close $channel
  report_check_types -max_slew -max_capacitance -violators > $report
  set violators [regexp -all {VIOLATED} [read [set channel [open $report]]]]
  close $channel
  file delete $report
  puts "AREA_PROBE $label: slew and load violators $violators"
}

report_probe before

if {$::env(ULS_PROBE_MODE) eq "recover_power"} {
  repair_timing -recover_power 100
  report_probe after
  exit
}

# Drive families by name, within one threshold voltage
set families [dict create]
# The Liberty dont_use property does not show set_dont_use, so the flow's patterns are matched
# by name.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  set allowed 1
  foreach pattern $dont_use_patterns {
    if {[string match $pattern [get_name $lib_cell]]} { set allowed 0 }
  }
  if {!$allowed} continue
  if {[regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(.)$} [get_name $lib_cell] -> function drive vt]} {
    dict lappend families "$function:$vt" $lib_cell
  }
}

# Candidates are chosen on the slacks before any swap, so the block is timed once
set swaps {}
set saved 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(HB|DFF|SDF|ICG|TAP|FILL|DECAP)} $name]} continue
  if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(.)$} $name -> function drive vt]} continue
  if {![dict exists $families "$function:$vt"]} continue
  set cell [get_cells [$inst getName]]
  set worst 1e9
  set fanout 0
  set on_clock 0
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    if {[get_property $pin is_clock]} { set on_clock 1 }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      incr fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
    }
  }
  # A cell on no timed path is left alone, since its slack tells nothing
  if {$on_clock || $worst >= 1e9 || $worst < $::env(ULS_PROBE_SLACK) || $fanout > $::env(ULS_PROBE_FANOUT)} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set best ""
  set best_area $area
  foreach lib_cell [dict get $families "$function:$vt"] {
    set candidate [[ord::get_db] findMaster [get_name $lib_cell]]
    set candidate_area [expr {double([$candidate getWidth]) * [$candidate getHeight] / $dbu / $dbu}]
    if {$candidate_area < $best_area} {
      set best $lib_cell
      set best_area $candidate_area
    }
  }
  if {$best ne ""} {
    lappend swaps $cell $best
    set saved [expr {$saved + $area - $best_area}]
  }
}
foreach {cell lib_cell} $swaps {
  replace_cell $cell $lib_cell
}
puts [format "AREA_PROBE swapped %d cells, %.1f um2" [expr {[llength $swaps] / 2}] $saved]
report_probe after
