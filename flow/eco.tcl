# Timing ECO, one session a step

# Sign-off times each mode in a session of its own, so the ECO repairs the functional mode and
# then the shift mode with each mode's own SDC, on global-routing parasitics. It starts from the
# global-routed or the routed database. The last step takes the wires off every net whose pins
# changed or moved and hands the database to the flow's detailed routing. That router routes
# every net again from its guides, so an ECO on the routed database costs a full detailed route.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set step $::env(ULS_ECO_STEP)
set eco_dir $::env(ULS_ECO_RESULTS)
set start $::env(RESULTS_DIR)/$::env(ULS_ECO_FROM).odb

# Pins and places of every signal net
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set parts {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend parts "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[$inst getOrient]:[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend parts "port:[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $parts]
  }
  return $signatures
}

proc report_mode {label} {
  utl::info FLW 950 "$label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc load_mode {odb sdc} {
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $sdc
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  source_env_var_if_exists FASTROUTE_TCL
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  set_dont_use $::env(DONT_USE_CELLS)
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
}

# On the routed database the ECO times with the extraction of that layout (ULS_ECO_SPEF, one
# set of rules for both corners), and new nets go without parasitics until the next extraction.
# The repairs' incremental routing needs the global router's own routes, so the block is routed
# globally there too, after its detailed wires come off (the route step takes them all off
# anyway). In run 11's second round the resizer stopped on a net that the global router could not
# route past the detailed wires (RSZ-0074), and without incremental routing it crashed on a pin
# swap.
proc route_for_estimates {} {
  if {[env_var_exists_and_non_empty ULS_ECO_SPEF]} {
    foreach net [[ord::get_db_block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -congestion_report_file $::env(ULS_ECO_RESULTS)/congestion_$::env(ULS_ECO_STEP).rpt
  if {[env_var_exists_and_non_empty ULS_ECO_SPEF]} {
    read_spef -corner slow $::env(ULS_ECO_SPEF)
    read_spef -corner fast $::env(ULS_ECO_SPEF)
    return
  }
  estimate_parasitics -global_routing
}

# Loads over the slew limit
# On run 12's routed layout a BUFx24 from placement drove 150 loads across the datapath, and the
# extraction put 32 of them over the 320 ps limit at FF (333 ps). repair_design passes over that
# net, whose driver pin is within the limit, so each such net gets one BUFx12f for each group of
# at most 40 loads, placed at the group's centre.
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc split_slow_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach pin [slew_violators] {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  set group_size 40
  foreach name $nets {
    set loads {}
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [$iterm getName "/"] $x $y]
      }
    }
    set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
    if {$groups < 2} {
      utl::warn FLW 955 "$name: [llength $loads] loads over the slew limit, left to repair_design"
      continue
    }

    # Groups by k-means over the load positions, seeded in slices from west to east
    set loads [lsort -real -index 1 $loads]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * [llength $loads] / $groups}]
      lappend centres [lrange [lindex $loads $first] 1 2]
    }
    for {set pass 0} {$pass < 10} {incr pass} {
      set members [lrepeat $groups {}]
      foreach load $loads {
        lassign $load pin x y
        set best 0
        set best_distance inf
        for {set group 0} {$group < $groups} {incr group} {
          lassign [lindex $centres $group] cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best $group
            set best_distance $distance
          }
        }
        lset members $best [linsert [lindex $members $best] end $load]
      }
      set centres {}
      foreach group_loads $members {
        set sx 0.0
        set sy 0.0
        foreach load $group_loads {
          set sx [expr {$sx + [lindex $load 1]}]
          set sy [expr {$sy + [lindex $load 2]}]
        }
        set count [expr {max(1, [llength $group_loads])}]
        lappend centres [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
    }

    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach group_loads $members centre $centres {
      if {$group_loads eq {}} {
        continue
      }
      set pins [lmap load $group_loads {lindex $load 0}]
      lassign $centre cx cy
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name -load_pins [get_pins $pins] \
        -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
        -buffer_name eco_slew_${index}_[regsub -all {\W} $name _]
      incr index
    }
    utl::info FLW 956 "$name: [llength $loads] loads split over $index buffers"
  }
}

proc estimate_after_repair {} {
  if {![env_var_exists_and_non_empty ULS_ECO_SPEF]} {
    estimate_parasitics -global_routing
  }
}

switch $step {
  func {
    # Slew, load, setup and hold in the functional mode
    load_mode $start $::env(ULS_FUNC_SDC)
    set block [ord::get_db_block]
    set file [open $eco_dir/routed_nets.sig w]
    puts $file [net_signatures $block]
    close $file

    remove_fillers
    route_for_estimates
    report_mode "functional mode before the ECO"
    global_route -start_incremental

    # Test inputs
    # repair_design passes over nets that the SDC holds constant, and the flow's port buffering
    # skips such inputs too. That left scan_mode driving gates across the die straight from its
    # pin, over the slew limit at SS in run 7, so the two test inputs are live for the repair.
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    if {[env_var_exists_and_non_empty ULS_ECO_SPEF]} {
      split_slow_nets
    }
    repair_timing -setup -setup_margin $::env(ULS_ECO_SETUP_MARGIN) -verbose
    repair_timing -hold -hold_margin $::env(ULS_ECO_HOLD_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    estimate_after_repair
    report_mode "functional mode after the ECO"
    write_db $eco_dir/eco_func.odb
  }
  shift {
    # Hold in the shift mode
    load_mode $eco_dir/eco_func.odb $::env(ULS_SHIFT_SDC)
    route_for_estimates
    report_mode "shift mode before the ECO"
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(ULS_ECO_HOLD_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    estimate_after_repair
    report_mode "shift mode after the ECO"
    write_db $eco_dir/eco_shift.odb
  }
  route {
    # Wires off the changed nets
    read_db $eco_dir/eco_shift.odb
    set block [ord::get_db_block]
    set file [open $eco_dir/routed_nets.sig]
    set before [read $file]
    close $file
    set after [net_signatures $block]
    set changed 0
    set added 0

    # On a routed start the router stopped on a pin that had lost its access point (DRT-1231,
    # a flop's SE pin on a net that the ECO never touched, run 9's second round). It routes
    # every net again from its guides anyway, so every signal net's wires come off.
    if {$::env(ULS_ECO_FROM) eq "5_route"} {
      set cleared 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
      utl::info FLW 954 "ECO on a routed start: wires taken off all $cleared routed signal nets."
    }
    dict for {name parts} $after {
      set net [$block findNet $name]
      if {![dict exists $before $name]} {
        incr added
      } elseif {[dict get $before $name] ne $parts} {
        incr changed
      } else {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::info FLW 951 "ECO: $changed nets changed and $added nets added, their wires taken off."
    write_db $eco_dir/5_1_grt.odb
  }
  default {
    utl::error FLW 952 "Unknown ECO step $step."
  }
}
utl::info FLW 953 "ECO step $step done."
