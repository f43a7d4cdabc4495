# Hold on the routed layout by threshold swaps, one session a mode

# The second ECO round repairs hold on the first round's extraction and then routes every net
# again, so a path can lose a few picoseconds of hold on the final extraction: flow run 26 missed
# hold at FF by 2.8 ps (sign-off) from a twiddle-table register into the twiddle SRAM's write
# data. A cell of ASAP7 has the same layout in every threshold flavour but its implant, so
# swapping a cell on such a path for its slower flavour (SLVT to LVT, LVT to RVT) adds delay
# without moving a pin or a wire, and the routed layout needs only a new GDS. The step reads the
# final database of the second round with its extraction, takes every endpoint whose hold slack
# at either corner lies under the margin, and walks its worst path back from the endpoint,
# swapping the first cell whose slower flavour raises that endpoint's slack and keeps the
# block's worst setup slack at or above the smaller of its value before and the setup margin.
# The launching register is tried last, and cells that drive a clock net are left alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step $::env(ULS_VT_STEP)
set results $::env(ULS_VT_RESULTS)
set hold_margin $::env(ULS_VT_HOLD_MARGIN)
set setup_margin $::env(ULS_VT_SETUP_MARGIN)

proc slower_master {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavour]} {
    return ""
  }
  set next [dict get {SL L L R R ""} $flavour]
  if {$next eq ""} {
    return ""
  }
  set slower [[ord::get_db] findMaster "${base}_ASAP7_75t_$next"]
  if {$slower eq "NULL"} {
    return ""
  }
  if {[$slower getWidth] != [$master getWidth] || [$slower getHeight] != [$master getHeight]} {
    return ""
  }
  return $slower
}

# Slacks in the session's time unit (ps)
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc endpoint_hold {pin} {
  return [get_property [get_pins $pin] slack_min]
}

# Cells of the worst hold path to an endpoint, from the endpoint back to the launching register,
# which comes last since its slower flavour delays every path that it starts
proc path_cells {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint]] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lappend cells $inst
  }
  return [lreverse $cells]
}

# A cell that drives a clock net: a tree buffer or a clock gate
proc is_clock_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc repair_by_swaps {label} {
  global hold_margin setup_margin results
  set log [open $results/vt_swaps_$label.txt w]
  set setup_floor [expr {min([worst_setup], $setup_margin)}]
  utl::info FLW 975 [format "%s: worst setup %.1f ps, worst hold %.1f ps before the swaps." \
    $label [worst_setup] [worst_hold]]
  set swaps 0
  set left {}
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  set endpoints {}
  foreach end $ends {
    lappend endpoints [get_full_name [get_property $end endpoint]]
  }
  foreach endpoint [lsort -unique $endpoints] {
    set slack [endpoint_hold $endpoint]
    set tried {}
    while {$slack < $hold_margin} {
      set done 0
      foreach inst [path_cells $endpoint] {
        if {[dict exists $tried [$inst getName]] || [is_clock_cell $inst]} {
          continue
        }
        dict set tried [$inst getName] 1
        set master [$inst getMaster]
        set slower [slower_master $master]
        if {$slower eq ""} {
          continue
        }
        $inst swapMaster $slower
        set new_slack [endpoint_hold $endpoint]
        if {$new_slack > $slack && [worst_setup] >= $setup_floor} {
          puts $log [format "%s %s %s %s %.2f %.2f" $endpoint [$inst getName] [$master getName] [$slower getName] $slack $new_slack]
          utl::info FLW 976 [format "%s: %s %s to %s, hold at %s %.1f to %.1f ps." $label \
            [$inst getName] [$master getName] [$slower getName] $endpoint $slack $new_slack]
          set slack $new_slack
          incr swaps
          set done 1
          # The cell may take a further step on a later pass.
          dict unset tried [$inst getName]
          break
        }
        $inst swapMaster $master
      }
      if {!$done} {
        break
      }
    }
    if {$slack < $hold_margin} {
      lappend left [format "%s %.1f" $endpoint $slack]
    }
  }
  close $log
  utl::info FLW 977 [format "%s: %d swaps on %d endpoints under %.1f ps; worst setup %.1f ps, worst hold %.1f ps after them." \
    $label $swaps [llength [lsort -unique $endpoints]] $hold_margin [worst_setup] [worst_hold]]
  foreach item $left {
    utl::warn FLW 978 "$label: hold still under the margin at $item ps."
  }
}

switch $step {
  func {
    read_db $::env(RESULTS_DIR)/5_route.odb
    set sdc $::env(ULS_FUNC_SDC)
    set output $results/vt_func.odb
  }
  shift {
    read_db $results/vt_func.odb
    set sdc $::env(ULS_SHIFT_SDC)
    set output $results/5_route.odb
  }
  default {
    utl::error FLW 979 "Unknown threshold-swap step $step."
  }
}
set ::clock_tree_built 1
read_sdc $sdc
read_spef -corner slow $::env(ULS_VT_SPEF)
read_spef -corner fast $::env(ULS_VT_SPEF)
repair_by_swaps $step
write_db $output
utl::info FLW 984 "Threshold-swap step $step done."
