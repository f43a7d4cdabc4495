# One case of the ECO's net split on a synthetic placed net

set case $::env(ULS_SPLIT_CASE)
set group_limit $::env(ULS_SPLIT_GROUP)
set trunks_expected $::env(ULS_SPLIT_TRUNKS)
set work $::env(ULS_SPLIT_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

# Procs of the ECO script
# eco.tcl reads the flow's variables and runs a step at file level, so only its proc
# definitions are evaluated here, each as one complete command.
set file [open $::env(ULS_SPLIT_ECO)]
set text [read $file]
close $file
set command ""
set procs {}
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^\s*proc\s+(\S+)} $command -> name]} {
    eval $command
    lappend procs $name
  }
  set command ""
}
foreach name {slew_violators split_slow_nets} {
  if {$name ni $procs} {
    utl::error FLW 970 "$::env(ULS_SPLIT_ECO) has no proc $name."
  }
}

# Load positions (um, relative to the field's lower-left corner)
# Every case is drawn from a fixed seed, so a rerun places the same loads.
expr {srand(7)}
proc grid {columns rows pitch_x pitch_y count} {
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {[llength $points] < $count} {
        lappend points [list [expr {$column * $pitch_x}] [expr {$row * $pitch_y}]]
      }
    }
  }
  return $points
}
proc scatter {count width height {x0 0} {y0 0}} {
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [list [expr {$x0 + rand() * $width}] [expr {$y0 + rand() * $height}]]
  }
  return $points
}
switch $case {
  even_144 {
    set loads [grid 16 9 12.0 10.0 144]
  }
  even_41 {
    set loads [grid 9 5 12.0 10.0 41]
  }
  even_40 {
    set loads [grid 8 5 12.0 10.0 40]
  }
  scatter_300 {
    set loads [scatter 300 240.0 120.0]
  }
  uneven_108 {
    set loads [concat [scatter 100 12.0 6.0] [scatter 8 10.0 20.0 150.0 30.0]]
  }
  default {
    utl::error FLW 971 "Unknown case $case."
  }
}

# Technology and LVT cells for both corners
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach name [list AO_LVT_${tag}_nldm_211120.lib.gz INVBUF_LVT_${tag}_nldm_220122.lib.gz \
                  OA_LVT_${tag}_nldm_211120.lib.gz SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
                  SEQ_LVT_${tag}_nldm_220123.lib] {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
  }
}

# Netlist
set net_name wide_net
set count [llength $loads]
file mkdir $work
set netlist $work/$case.v
set file [open $netlist w]
puts $file "module split_case (clk, din);"
puts $file "  input clk;"
puts $file "  input din;"
puts $file "  wire $net_name;"
puts $file "  BUFx24_ASAP7_75t_L driver (.A(din), .Y($net_name));"
for {set i 0} {$i < $count} {incr i} {
  puts $file "  DFFHQNx1_ASAP7_75t_L load_$i (.CLK(clk), .D($net_name));"
}
puts $file "endmodule"
close $file
read_verilog $netlist
link_design split_case

# Floorplan
# The field of loads sits 10 um inside the core, and the driver at its west edge.
set min_x [tcl::mathfunc::min {*}[lmap point $loads {lindex $point 0}]]
set max_x [tcl::mathfunc::max {*}[lmap point $loads {lindex $point 0}]]
set min_y [tcl::mathfunc::min {*}[lmap point $loads {lindex $point 1}]]
set max_y [tcl::mathfunc::max {*}[lmap point $loads {lindex $point 1}]]
set margin 10.0
set core_x [expr {$max_x - $min_x + 2 * $margin + 2.0}]
set core_y [expr {$max_y - $min_y + 2 * $margin + 2.0}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x + 4.0}] [expr {$core_y + 4.0}]] \
  -core_area [list 2.0 2.0 [expr {$core_x + 2.0}] [expr {$core_y + 2.0}]]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width 0.054
set row_height 0.27

# Placement
# Every cell is snapped to a site and a row. Loads may overlap, because only their pin
# positions count for the estimates.
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
proc place {name x y} {
  set row [expr {round($y / $::row_height)}]
  set x [expr {$::core_left + round($x / $::site_width) * $::site_width}]
  set y [expr {$::core_bottom + $row * $::row_height}]
  place_inst -name $name -location [list $x $y] -orientation [expr {$row % 2 ? "MX" : "R0"}] \
    -status PLACED
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $loads $i] x y
  place load_$i [expr {$x - $min_x + $margin}] [expr {$y - $min_y + $margin}]
}
place driver [expr {$margin - 4.0}] [expr {($max_y - $min_y) / 2.0 + $margin}]

# Estimates with the flow's wire parasitics
source $::env(ULS_SPLIT_RC)
set_input_transition 20 [get_ports din]
estimate_parasitics -placement
proc loads_over {} {
  set over 0
  foreach pin [slew_violators] {
    if {[string match load_*/D $pin]} {
      incr over
    }
  }
  return $over
}
proc worst_load_slew {} {
  set worst 0.0
  foreach pin [get_pins load_*/D] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set over_before [loads_over]
set worst_before [worst_load_slew]

# Split
# The proc's own warning or note (FLW-0955, FLW-0956) is checked in the log by the runner,
# because a string redirect here would clash with the one inside slew_violators.
split_slow_nets
estimate_parasitics -placement
set violators_after [slew_violators]
set over_after [loads_over]
set others_after [expr {[llength $violators_after] - $over_after}]
set worst_after [worst_load_slew]
set worst_buffer 0.0
foreach pin [get_pins -quiet {eco_slew_*/A eco_trunk_*/A}] {
  set worst_buffer [expr {max($worst_buffer, [get_property $pin slew_max])}]
}

# Checks against the split's own rule and the run record's claims
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc micron {value} {
  return [expr {$value / double($::dbu)}]
}
if {$over_before == 0} {
  fail "no load over the slew limit before the split, the case tests nothing"
}
proc new_cells {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}
set buffers [new_cells eco_slew_*]
set trunks [new_cells eco_trunk_*]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set expected [expr {($count + $group_limit - 1) / $group_limit}]
set old_net [$block findNet $net_name]
set old_loads [lmap iterm [$old_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  [$iterm getInst] getName
}]
set largest 0
set farthest 0.0
if {[llength $trunks] != $trunks_expected} {
  fail "[llength $trunks] trunk buffers inserted, $trunks_expected expected"
}
if {$expected < 2} {
  if {[llength $buffers] > 0} {
    fail "[llength $buffers] buffers inserted where the net should be left alone"
  }
  if {[llength $old_loads] != $count} {
    fail "the old driver drives [llength $old_loads] loads instead of $count"
  }
} else {
  if {[llength $buffers] != $expected} {
    fail "[llength $buffers] buffers inserted, $expected expected"
  }
  set buffer_names [lmap inst $buffers {$inst getName}]
  set trunk_names [lmap inst $trunks {$inst getName}]
  set kept [lmap name $old_loads {
    if {$name in $buffer_names || $name in $trunk_names} {
      continue
    }
    set name
  }]
  if {[llength $kept] > 0} {
    fail "the old driver still drives [llength $kept] loads ([join [lrange $kept 0 2] {, }])"
  }

  # Trunk buffers
  # Each one takes its input from the old driver, drives exactly one group buffer and sits
  # halfway between the old driver's output and that buffer's input.
  lassign [[[$block findInst driver] findITerm Y] getAvgXY] found source_x source_y
  set behind_trunks {}
  foreach inst $trunks {
    set name [$inst getName]
    if {[$inst getMaster] ne $buffer_master} {
      fail "$name is a [[$inst getMaster] getName]"
    }
    if {$name ni $old_loads} {
      fail "the old driver does not drive $name"
    }
    set driven [lmap iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set iterm
    }]
    if {[llength $driven] != 1 || [[[lindex $driven 0] getInst] getName] ni $buffer_names} {
      fail "$name drives [llength $driven] pins instead of one group buffer"
      continue
    }
    set target [lindex $driven 0]
    lappend behind_trunks [[$target getInst] getName]
    lassign [$target getAvgXY] found x y
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE"} {
      fail "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "$name lies outside the core"
    }
    set distance [micron [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ($source_x + $x) / 2.0) +
                                abs(([$box yMin] + [$box yMax]) / 2.0 - ($source_y + $y) / 2.0)}]]
    if {$distance > $::env(ULS_SPLIT_NEAR)} {
      fail [format "%s is %.2f um from halfway to its group buffer" $name $distance]
    }
    puts [format "SPLIT_TRUNK %s %s drives %s, %.2f um from halfway" $case $name \
      [[$target getInst] getName] $distance]
  }
  set missed [lmap name $buffer_names {
    if {($name in $old_loads) != ($name in $behind_trunks)} {
      continue
    }
    set name
  }]
  if {[llength $missed] > 0} {
    fail "not driven by exactly one of the old driver and a trunk buffer: [join $missed {, }]"
  }

  # Loads by buffer
  foreach inst $buffers {
    if {[$inst getMaster] ne $buffer_master} {
      fail "[$inst getName] is a [[$inst getMaster] getName]"
    }
    set output [$inst findITerm Y]
    set group {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [[$iterm getInst] getName]
      lappend group $name
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set size [llength $group]
    set largest [expr {max($largest, $size)}]
    if {$size > $group_limit} {
      fail "[$inst getName] drives $size loads, more than $group_limit"
    }
    if {$size == 0} {
      fail "[$inst getName] drives no load"
      continue
    }

    # Place against the core and the group's centre
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] eq "NONE"} {
      fail "[$inst getName] is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
        [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      fail "[$inst getName] lies outside the core"
    }
    set centre_x [expr {$sum_x / $size}]
    set centre_y [expr {$sum_y / $size}]
    set distance [micron [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $centre_x) +
                                abs(([$box yMin] + [$box yMax]) / 2.0 - $centre_y)}]]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::env(ULS_SPLIT_NEAR)} {
      fail [format "%s is %.2f um from its group's centre" [$inst getName] $distance]
    }
    puts [format "SPLIT_GROUP %s %s loads %d centre %.2f %.2f um buffer %.2f um away" $case \
      [$inst getName] $size [micron $centre_x] [micron $centre_y] $distance]
  }

  # Driver of every load
  set orphans {}
  foreach pin [get_pins load_*/D] {
    set iterm [$block findITerm [get_full_name $pin]]
    set drivers [lmap other [[$iterm getNet] getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      [$other getInst] getName
    }]
    if {[llength $drivers] != 1 || [lindex $drivers 0] ni $buffer_names} {
      lappend orphans [get_full_name $pin]
    }
  }
  if {[llength $orphans] > 0} {
    fail "[llength $orphans] loads not driven by exactly one new buffer ([join [lrange $orphans 0 2] {, }])"
  }
  if {$over_after > 0} {
    fail "$over_after loads over the slew limit after the split"
  }
  if {$others_after > 0} {
    foreach pin [lsearch -all -inline -not $violators_after load_*/D] {
      puts [format "SPLIT_OVER %s %s %.1f ps" $case $pin [get_property [get_pins $pin] slew_max]]
    }
    fail "$others_after other pins over the slew limit after the split"
  }
}

# Result
puts [format "SPLIT_CASE %s %s loads %d buffers %d expected %d trunks %d largest %d\
  over_before %d worst_before %.1f over_after %d others_after %d worst_after %.1f\
  worst_buffer %.1f farthest %.2f" $case [expr {[llength $failures] ? "FAIL" : "PASS"}] $count \
  [llength $buffers] $expected [llength $trunks] $largest $over_before $worst_before $over_after \
  $others_after $worst_after $worst_buffer $farthest]
foreach text $failures {
  puts "SPLIT_FAIL $case $text"
}
