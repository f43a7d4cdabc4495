# Margins between clk_cfg and clk_core at SS, TT and FF, for the integration notes
#
# Run from the repository root after make views:
#   ULS_CHECK_ODB=... ULS_CHECK_SPEF=... ULS_VIEWS=build/flow/views/run12 FLOW_HOME=... \
#     openroad -no_init -no_splash -exit scripts/clock_window.tcl
# Each corner is timed in a session of its own with the delivered functional SDC of that corner.
# The window rows go to stdout and the script exits non-zero if any search finds no path.

set odb_file $::env(ULS_CHECK_ODB)
set spef_file $::env(ULS_CHECK_SPEF)
set views $::env(ULS_VIEWS)
set out_dir build/checks/clock_window
set corners {SS TT FF}

proc fail {message} {
  puts "CLOCK_WINDOW FAIL: $message"
  exit 1
}

# One corner
if {[info exists ::env(ULS_WINDOW_CORNER)]} {
  set corner $::env(ULS_WINDOW_CORNER)
  read_db $odb_file

  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
  read_spef $spef_file
  read_sdc $views/nukus_uls_func_$corner.sdc
  set_propagated_clock [all_clocks]

  set rows [open $out_dir/$corner.rows w]
  foreach {from to kind} {clk_cfg clk_core max clk_cfg clk_core min clk_core clk_cfg max clk_core clk_cfg min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
      -group_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
      fail "no $kind path from $from to $to at $corner"
    }
    set worst [lindex $ends 0]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts $rows [format "%s %s %s %.1f %s %s" $from $to $kind [get_property $worst slack] $start $end]
  }
  close $rows
  exit 0
}

# Driver: the three corners side by side
file mkdir $out_dir
set jobs {}
foreach corner $corners {
  file delete $out_dir/$corner.rows
  set ::env(ULS_WINDOW_CORNER) $corner
  lappend jobs [open "|openroad -no_init -no_splash -threads 1 -exit [info script] < /dev/null 2>@1" r]
}
unset ::env(ULS_WINDOW_CORNER)
foreach job $jobs corner $corners {
  set log [read $job]
  if {[catch {close $job} error]} {
    puts $log
    fail "session for $corner ended with an error"
  }
}

# Window
# A late clk_cfg takes from the cfg-to-core setup and the core-to-cfg hold, an early one from
# the other two.
puts [format "%-6s %10s %10s %10s %10s %8s %8s" corner cfg_core_setup cfg_core_hold core_cfg_setup core_cfg_hold lag lead]
set lag_all {}
set lead_all {}
foreach corner $corners {
  if {![file exists $out_dir/$corner.rows]} {
    fail "no rows for $corner"
  }
  set slack {}
  set channel [open $out_dir/$corner.rows]
  while {[gets $channel line] >= 0} {
    lassign $line from to kind value start end
    dict set slack "$from $kind" $value
    puts "  $corner $from to $to $kind $value ($start to $end)"
  }
  close $channel
  if {[dict size $slack] != 4} {
    fail "rows for $corner incomplete"
  }
  set lag [expr {min([dict get $slack "clk_cfg max"], [dict get $slack "clk_core min"])}]
  set lead [expr {min([dict get $slack "clk_cfg min"], [dict get $slack "clk_core max"])}]
  lappend lag_all $lag
  lappend lead_all $lead
  puts [format "%-6s %10.1f %10.1f %10.1f %10.1f %8.1f %8.1f" $corner [dict get $slack "clk_cfg max"] \
    [dict get $slack "clk_cfg min"] [dict get $slack "clk_core max"] [dict get $slack "clk_core min"] $lag $lead]
}
puts [format "CLOCK_WINDOW: clk_cfg may lag by %.1f ps and lead by %.1f ps" \
  [tcl::mathfunc::min {*}$lag_all] [tcl::mathfunc::min {*}$lead_all]]
