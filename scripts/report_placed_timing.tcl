# Placed timing at the slow corner, per clock, with the worst paths

set odb_file build/flow/results/asap7/nukus_uls/run7/3_place.odb
if {[info exists ::env(ULS_CHECK_ODB)]} {
  set odb_file $::env(ULS_CHECK_ODB)
}
set sdc_file constraints/nukus_uls_func.sdc
if {[info exists ::env(ULS_CHECK_SDC)]} {
  set sdc_file $::env(ULS_CHECK_SDC)
}
set report_dir build/flow/timing
file mkdir $report_dir

read_db $odb_file
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_sdc $sdc_file
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Worst and total negative slack per capturing clock
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach clock {clk_core clk_cfg clk_mac clk_tx} {
    sta::redirect_string_begin
    report_checks -path_delay $delay -path_group $clock -format end \
      -group_path_count 100000 -endpoint_path_count 1
    set report [sta::redirect_string_end]
    set worst ""
    set total 0.0
    set failing 0
    foreach line [split $report \n] {
      if {[regexp {^\S+(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)(?:\s+\((?:VIOLATED|MET)\))?\s*$} $line -> required arrival slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
    }
    if {$worst eq ""} {
      puts [format "%-5s %-8s no paths" $check $clock]
    } else {
      puts [format "%-5s %-8s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
        $check $clock $worst $total $failing]
    }
  }
}

# Paths to read
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $report_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
