# Output arrivals against added load, by delay calculator, beside the model's tables

set db $::env(ULS_DB)
set spef $::env(ULS_SPEF)
set views $::env(ULS_VIEWS)
set mode [expr {[info exists ::env(ULS_MODE)] ? $::env(ULS_MODE) : "func"}]
set corner [expr {[info exists ::env(ULS_CORNER)] ? $::env(ULS_CORNER) : "FF"}]
set loads [expr {[info exists ::env(ULS_LOADS)] ? $::env(ULS_LOADS) : "0 2 5 10 20 40"}]
set calculators [expr {[info exists ::env(ULS_CALCULATORS)] ? $::env(ULS_CALCULATORS) \
  : "dmp_ceff_elmore dmp_ceff_two_pole arnoldi lumped_cap prima ccs_ceff"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) \
  : "/opt/orfs/flow/platforms/asap7"}]
read_db $db

# Libraries of one corner, as the early session reads them
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}

# The clock gates' conditional falling arc is dropped as in flow/views.tcl.
set scratch [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]
foreach vt {LVT RVT SLVT} {
  set file [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set text [read $file]
  close $file
  set edits [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} \
    $text {\1} text]
  if {$edits != 10} {
    error "$edits clock gate arcs edited in the $vt library, 10 expected"
  }
  set copy $scratch/load_sweep_seq_[pid]_$vt.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_liberty $copy
  file delete $copy
}
read_liberty $lib_dir/fakeram7_256x32.lib
read_liberty $lib_dir/fakeram7_128x64.lib
read_spef $spef

# Model conditions: no drivers, input delays, resets' hold false path, output loads or derates
set file [open $views/nukus_uls_${mode}_$corner.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
regsub -all -line {^set_input_delay .*$} $text {} text
regsub -all -line {^set_false_path -hold -from \$reset_ports$} $text {} text
set copy $scratch/load_sweep_[pid].sdc
set file [open $copy w]
puts -nonewline $file $text
close $file
read_sdc $copy
file delete $copy
unset_timing_derate
set_load 0 [all_outputs]

# Model tables at a total load, by pin, related clock pin and transition
proc read_tables {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set tables {}
  set pin ""
  set group ""
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {^\s*capacitance : ([-0-9.eE+]+);} $line -> own
    if {[regexp {^\s*(\w+)\((\w*)\)\s*\{} $line -> group] && $group eq "timing"} {
      set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";} $line -> related
    regexp {^\s*timing_type : (\w+);} $line -> type
    regexp {^\s*index_1\("([^"]+)"\);} $line -> index
    if {$group in {cell_rise cell_fall} && $type eq "rising_edge"
        && [regexp {^\s*values\("([^"]+)"\);} $line -> values]} {
      dict set tables $pin $related [string range $group 5 end] \
        [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
      dict set tables $pin own $own
    }
  }
  return $tables
}

proc table_at {index values load} {
  set segment 0
  while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
    incr segment
  }
  lassign [lrange $index $segment $segment+1] x0 x1
  lassign [lrange $values $segment $segment+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) / ($x1 - $x0) * ($load - $x0)}]
}

set late [read_tables $views/nukus_uls_${mode}_$corner.lib]
set early [read_tables $views/nukus_uls_${mode}_${corner}_early.lib]

# Every output with a clock-to-output table unless ports are named
if {[info exists ::env(ULS_PORTS)]} {
  set ports $::env(ULS_PORTS)
} else {
  set ports [lsort -dictionary [dict keys $late]]
}
if {![llength $ports]} {
  error "no clock-to-output table in the $mode model at $corner"
}
puts "mode $mode at $corner: [llength $ports] outputs"

# Driver and wire of each port
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
foreach port $ports {
  set net [get_nets $port]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  set instance [$block findInst [get_full_name $cell]]
  set pin_box [[$block findBTerm $port] getBBox]
  set distance [expr {(abs([lindex [$instance getLocation] 0] - [$pin_box xMin]) \
    + abs([lindex [$instance getLocation] 1] - [$pin_box yMin])) / double($units)}]
  puts [format "net %s: driver %s (%s), %.1f um from the pin, own load %.3f fF" $port \
    [get_full_name $driver] [get_property $cell ref_name] $distance [dict get $late $port own]]
  report_net -digits 3 [get_full_name $net]
}

# Arrivals at every load, launched by the clock edge of each port's rising_edge arcs
# Each load is timed twice, incrementally after set_load and again after the SPEF is read anew.
# OpenSTA keeps a net's reduced pi model from its first timing, with the port load of that time
# in it, so the incremental figures show what a session that changes loads would report.
proc report_ports {calculator load update} {
  global ports late early
  foreach port $ports {
    sta::redirect_string_begin
    report_arrival -digits 4 $port
    set report [sta::redirect_string_end]
    set found 0
    foreach line [split $report \n] {
      if {![regexp {^\s*\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock \
              rise_min rise_max fall_min fall_max]} continue
      set related [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
      set total [expr {[dict get $late $port own] + $load}]
      foreach transition {rise fall} earliest [list $rise_min $fall_min] latest [list $rise_max $fall_max] {
        set late_model [table_at {*}[dict get $late $port $related $transition] $total]
        set early_model [table_at {*}[dict get $early $port $related $transition] $total]
        puts [format "arrival %s %s %s %s %s %g: earliest %.2f latest %.2f, early model %.2f late model %.2f" \
          $calculator $update $port $clock $transition $load $earliest $latest $early_model $late_model]
      }
      incr found
    }
    if {!$found} {
      error "no arrival from a rising clock edge at $port with $load fF ($calculator)"
    }
  }
}

puts "calculators: [sta::delay_calc_names]"
foreach calculator $calculators {
  set_delay_calculator $calculator
  foreach load $loads {
    set_load $load [get_ports $ports]
    report_ports $calculator $load incremental
    read_spef $spef
    report_ports $calculator $load reread
  }
  set_load 0 [get_ports $ports]
  read_spef $spef
  foreach port $ports {
    set driver [get_pins -of_objects [get_nets $port] -filter "direction == output"]
    set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    puts "dcalc $calculator $port"
    report_dcalc -from $input -to $driver -max -digits 3
  }
}
