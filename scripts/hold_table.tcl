# Hold-repair cells by clock pair, mode and corner, against 10% of standard-cell area

set odb_file build/flow/results/asap7/nukus_uls/run7_eco/6_final.odb
if {[info exists ::env(ULS_CHECK_ODB)]} {
  set odb_file $::env(ULS_CHECK_ODB)
}
set modes {func constraints/nukus_uls_func.sdc shift constraints/nukus_uls_shift.sdc}
if {[info exists ::env(ULS_CHECK_MODES)]} {
  set modes $::env(ULS_CHECK_MODES)
}
set hold_pattern hold*
if {[info exists ::env(ULS_HOLD_PATTERN)]} {
  set hold_pattern $::env(ULS_HOLD_PATTERN)
}
set out_dir build/checks/hold
set corners {SS TT FF}
set budget_pct 10.0

proc fail {message} {
  puts "HOLD_TABLE FAIL: $message"
  exit 1
}

# One session for each mode and corner
# OpenSTA keeps one set of constraints per session, so each mode and corner is timed in its
# own openroad run, started from this script with ULS_HOLD_SESSION set.
if {[info exists ::env(ULS_HOLD_SESSION)]} {
  lassign $::env(ULS_HOLD_SESSION) mode corner
  set rows [open $out_dir/${mode}_$corner.rows w]

  read_db $odb_file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Libraries of the corner, with the typical SRAM views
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

  # A routed database is read with its extracted parasitics, any other with placement estimates.
  if {[info exists ::env(ULS_CHECK_SPEF)]} {
    read_spef $::env(ULS_CHECK_SPEF)
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc [dict get $modes $mode]
  set_propagated_clock [all_clocks]

  # Standard-cell area, without taps, fill and decap
  set cell_area 0.0
  set tree_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match clkbuf* [$inst getName]]} {
      incr tree_cells
    }
  }
  puts $rows "AREA $cell_area $tree_cells"

  # Repair cells and their input pins
  set repair_cells {}
  foreach inst [$block getInsts] {
    if {![string match $hold_pattern [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getName]
      }
    }
    dict set repair_cells [$inst getName] [list [$master getName] $area $input - - -]
  }

  proc clock_pair {path_end} {
    set launch -
    set capture -
    catch {set launch [get_name [get_property $path_end startpoint_clock]]}
    catch {set capture [get_name [get_property $path_end endpoint_clock]]}
    return [list $launch $capture [format %.1f [get_property $path_end slack]]]
  }

  # Worst hold path through each repair cell
  # One search gives the worst hold path of every endpoint behind a repair cell, worst first,
  # and each cell takes the first of them that passes through it. A search for each cell alone
  # took about a second on the full block.
  set inputs {}
  dict for {name cell} $repair_cells {
    if {[lindex $cell 2] ne ""} {
      lappend inputs [lindex $cell 2]
    }
  }
  if {[llength $inputs]} {
    set ranked {}
    foreach path_end [find_timing_paths -through [get_pins $inputs] -path_delay min \
                        -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if {![$path_end is_unconstrained]} {
        lappend ranked [list [get_property $path_end slack] $path_end]
      }
    }
    foreach entry [lsort -real -index 0 $ranked] {
      set path_end [lindex $entry 1]
      foreach point [get_property $path_end points] {
        set name [get_name [[get_property $point pin] instance]]
        if {[dict exists $repair_cells $name] && [lindex [dict get $repair_cells $name] 3] eq "-"} {
          dict set repair_cells $name [lreplace [dict get $repair_cells $name] 3 5 {*}[clock_pair $path_end]]
        }
      }
    }
  }

  # Timed cells off every endpoint's worst path get a search of their own
  dict for {name cell} $repair_cells {
    lassign $cell master area input launch capture slack
    # An untimed pin reports an infinite slack, so the search is skipped there.
    set timed 1
    if {$input ne ""} {
      catch {set timed [expr {[get_property [get_pins $input] slack_min] < 1e20}]}
    }
    if {$launch eq "-" && $input ne "" && $timed} {
      set ends [find_timing_paths -through [get_pins $input] -path_delay min]
      if {[llength $ends] && ![[lindex $ends 0] is_unconstrained]} {
        lassign [clock_pair [lindex $ends 0]] launch capture slack
      }
    }
    puts $rows "CELL $name $master $area $launch $capture $slack"
  }
  puts $rows DONE
  close $rows
  exit 0
}

# Driver
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set, so the kit's libraries cannot be found"
}
if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
foreach {mode sdc} $modes {
  if {![file exists $sdc]} {
    fail "no SDC $sdc for mode $mode"
  }
}
file mkdir $out_dir

set cells {}
set groups {}
set cell_area ""
foreach {mode sdc} $modes {
  foreach corner $corners {
    set log $out_dir/${mode}_$corner.log
    file delete -force $out_dir/${mode}_$corner.rows
    set ::env(ULS_HOLD_SESSION) [list $mode $corner]
    if {[catch {exec openroad -no_init -no_splash -threads 2 -exit [info script] < /dev/null > $log 2>@1} error]} {
      fail "timing session $mode $corner failed ($error), see $log"
    }
    if {[catch {open $out_dir/${mode}_$corner.rows} rows]} {
      fail "no results from session $mode $corner, see $log"
    }
    set done 0
    while {[gets $rows line] >= 0} {
      if {[regexp {^AREA (\S+) (\d+)$} $line -> area tree_cells]} {
        if {$tree_cells == 0} {
          fail "no clock tree buffers (clkbuf*) in $odb_file, which must be taken after CTS"
        }
        set cell_area $area
      } elseif {[regexp {^CELL (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> name master area launch capture slack]} {
        dict set cells $name $area
        set key [list $mode $corner $launch $capture]
        if {![dict exists $groups $key]} {
          dict set groups $key {0 0.0 {}}
        }
        lassign [dict get $groups $key] count sum worst
        if {$slack ne "-" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
        dict set groups $key [list [incr count] [expr {$sum + $area}] $worst]
      } elseif {$line eq "DONE"} {
        set done 1
      } else {
        fail "unparsed line from session $mode $corner: $line"
      }
    }
    close $rows
    if {!$done || $cell_area eq ""} {
      fail "incomplete results from session $mode $corner, see $log"
    }
  }
}
if {![dict size $cells]} {
  fail "no cell matches $hold_pattern in $odb_file, so hold repair left no trace to count"
}

# Table
# Cells whose path is untimed in a mode (case analysis, false paths) show as "- -".
set table [open $out_dir/hold_table.txt w]
set header [format "%-6s %-6s %-10s %-10s %7s %10s %10s" mode corner launch capture cells area_um2 worst_ps]
puts $header
puts $table $header
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [lsort -index 3 [dict keys $groups]]]]] {
  lassign [dict get $groups $key] count sum worst
  set line [format "%-6s %-6s %-10s %-10s %7d %10.2f %10s" {*}$key $count $sum [expr {$worst eq "" ? "-" : $worst}]]
  puts $line
  puts $table $line
}
set hold_area 0.0
dict for {name area} $cells {
  set hold_area [expr {$hold_area + $area}]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold-repair cells, %.1f um2, %.2f%% of %.1f um2 of standard cells (limit %.0f%%)" \
  [dict size $cells] $hold_area $share $cell_area $budget_pct]
puts $table $figure
close $table
if {$share > $budget_pct} {
  fail $figure
}
puts "HOLD_TABLE PASS: $figure"
