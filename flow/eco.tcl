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
# at most 40 loads, placed at the group's centre. On a net that spans the die the group buffers'
# own inputs can still read over the limit (7 of 8 at up to 648 ps on the unit test's net of 300
# loads over 240 um), so the driver's net and the group nets are checked after the split. Each
# group buffer whose input is still over gets a BUFx12f trunk buffer halfway between the old
# driver and it, which halves the wire in front of it and took that net's worst pin to 230 ps.
# Where the first level is within the limit nothing more is done.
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

# Pins over the slew limit on the given nets, estimated from placement
# On the routed database a new net has no parasitics and the driver's net keeps a stale part of
# the extraction (86 ps where the estimate reads 648 ps), so only these nets are estimated and the
# rest keep the extraction. The estimate of one net does not reach the timer by itself, so the
# delays are invalidated by hand. The nets keep the estimate until the next extraction, so the
# repairs after the split time them with their wires (on the unit test's 144-load net the group
# buffers' inputs read up to 249 ps instead of 45 ps).
proc estimated_violators {nets} {
  foreach net $nets {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
  set names [lmap net $nets {get_full_name $net}]
  set pins {}
  foreach pin [slew_violators] {
    if {[get_full_name [get_nets -of_objects [get_pins $pin]]] in $names} {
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
      # Each load goes to the nearest centre that still has room, the closest pairs first, so
      # that no group takes more than group_size loads (plain nearest-centre k-means gave groups
      # of 45 and 50 in the split's unit test).
      set pairs {}
      set index 0
      foreach load $loads {
        lassign $load pin x y
        for {set group 0} {$group < $groups} {incr group} {
          lassign [lindex $centres $group] cx cy
          lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] $index $group]
        }
        incr index
      }
      set members [lrepeat $groups {}]
      set placed [lrepeat [llength $loads] 0]
      foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance index group
        if {[lindex $placed $index] || [llength [lindex $members $group]] >= $group_size} {
          continue
        }
        lset placed $index 1
        lset members $group [linsert [lindex $members $group] end [lindex $loads $index]]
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
    set buffers {}
    foreach group_loads $members centre $centres {
      if {$group_loads eq {}} {
        continue
      }
      set pins [lmap load $group_loads {lindex $load 0}]
      lassign $centre cx cy
      lappend buffers [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $name \
        -load_pins [get_pins $pins] -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
        -buffer_name eco_slew_${index}_[regsub -all {\W} $name _]]
      incr index
    }
    utl::info FLW 956 "$name: [llength $loads] loads split over $index buffers"

    # Driver's net and group nets
    set outputs [get_pins -of_objects $buffers -filter "direction==output"]
    set split_nets [concat [get_nets $name] [get_nets -of_objects $outputs]]
    set over [estimated_violators $split_nets]
    set far {}
    foreach buffer $buffers {
      set input [get_pins -of_objects $buffer -filter "direction==input"]
      if {[get_full_name $input] in $over} {
        lappend far $input
      }
    }

    # Trunk buffers
    if {$far ne {}} {
      set source [lindex [sta::net_driver_pins [get_nets $name]] 0]
      lassign [sta::pin_location $source] source_x source_y
      set trunk 0
      foreach input $far {
        lassign [sta::pin_location $input] x y
        set middle [list [expr {($source_x + $x) / 2 * 1e6}] [expr {($source_y + $y) / 2 * 1e6}]]
        set cell [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $input \
          -location $middle -buffer_name eco_trunk_${trunk}_[regsub -all {\W} $name _]]
        set output [get_pins -of_objects $cell -filter "direction==output"]
        lappend split_nets [get_nets -of_objects $output]
        incr trunk
      }
      utl::info FLW 972 "$name: $trunk group buffers over the slew limit, each driven through a trunk buffer"
      set over [estimated_violators $split_nets]
    }
    if {$over ne {}} {
      utl::warn FLW 973 "$name: [llength $over] pins still over the slew limit after the split"
    }
  }
}

# Area recovery
# The resizer sizes for slack only, so cells keep the drive that synthesis or placement gave
# them wherever slack is left over, and run 13 ended 0.16 points over its utilization. In the
# first round, before the functional repair, a logic cell that drives one pin and has at least
# 150 ps of setup slack takes the smallest cell of its function and threshold voltage. The
# platform bars the xp and x1p sizes "to ease congestion"; the swaps lift that bar (a trial on
# run 14's layout routed some 12,700 of them with no violation and no more time), and the
# repairs after them keep it. A cell is left alone when:
# - a pin of it is in a clock network (the SRAMs' clock buffers and the root delay buffers show
#   a finite slack);
# - it is on no timed path (a probe on run 13 lost 4.2 ps on the worst path through such swaps);
# - it lies between a port and the first or last register, so that the delivered views' port
#   timing stays that of the flow without the swaps;
# - the logic cell that it drives has less than 100 ps of setup slack, since the timer takes a
#   cell's worst input slew to its output and a weak side input slows the critical path through
#   that cell (a trial on run 14 lost about 10 ps at extraction without this rule).
# A second session times the swaps and takes back each one whose output reads under 100 ps of
# slack or whose net goes over the slew limit (downsize_check). Detailed routing lengthens some
# of the kept one-load nets: in flow run 15 two xp33 NAND2s estimated at 246 and 272 ps read 405
# and 323 ps after routing. Taking back every swap over 150 ps on the estimates instead (flow run
# 16) changed the layout enough that the first detailed routing ran out of the machine's memory
# in its stubborn-tiles iteration, so the second round strengthens such drivers on the
# extraction instead (strengthen_weak_drivers).
set area_dont_use {SDF* ICG* DFFHQx4*}
set area_slack 150
set area_keep 100

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

# Instances between a port and the first or last register, clock ports left out
proc port_cone_insts {block} {
  set cone [dict create]
  set todo {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [string match clk_* [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      lappend todo [list fanout $net]
    } else {
      lappend todo [list fanin $net]
    }
  }
  while {[llength $todo]} {
    set todo [lassign $todo item]
    lassign $item direction net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "fanout" && ![$iterm isInputSignal]} {
        continue
      }
      if {$direction eq "fanin" && ![$iterm isOutputSignal]} {
        continue
      }
      if {[is_sequential [$inst getMaster]] || [dict exists $cone [$inst getName]]} {
        continue
      }
      dict set cone [$inst getName] 1
      foreach next [$inst getITerms] {
        if {($direction eq "fanout" && [$next isOutputSignal])
            || ($direction eq "fanin" && [$next isInputSignal])} {
          set next_net [$next getNet]
          if {$next_net ne "NULL" && [$next_net getSigType] ni {POWER GROUND}} {
            lappend todo [list $direction $next_net]
          }
        }
      }
    }
  }
  return $cone
}

proc worst_output_slack {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc sta_cell {inst} {
  return [get_cells -quiet [string map {[ \[ ] \]} [$inst getName]]]
}

proc downsize_by_slack {threshold keep swap_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set families [dict create]
  foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
    # The dont_use property shows the Liberty's own flag only, not set_dont_use
    set allowed 1
    foreach pattern $::area_dont_use {
      if {[string match $pattern [get_name $lib_cell]]} {
        set allowed 0
      }
    }
    if {$allowed && [regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(.)$} [get_name $lib_cell] -> function drive vt]} {
      dict lappend families "$function:$vt" $lib_cell
    }
  }
  set cone [port_cone_insts $block]
  set skipped [dict create clock 0 untimed 0 slack 0 fanout 0 port 0 load 0]

  set swaps {}
  set saved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$inst isFixed] || [regexp {^(HB|DFF|SDF|ICG|TAP|FILL|DECAP)} $name]} {
      continue
    }
    if {![regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(.)$} $name -> function drive vt]
        || ![dict exists $families "$function:$vt"]} {
      continue
    }
    set cell [sta_cell $inst]
    if {$cell eq ""} {
      continue
    }
    set on_clock 0
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin]} {
        set on_clock 1
      }
    }
    set worst [worst_output_slack $cell]
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    if {$on_clock} {
      dict incr skipped clock
      continue
    }
    if {$worst >= 1e9} {
      dict incr skipped untimed
      continue
    }
    if {$worst < $threshold} {
      dict incr skipped slack
      continue
    }
    if {[llength $loads] != 1} {
      dict incr skipped fanout
      continue
    }
    if {[dict exists $cone [$inst getName]]} {
      dict incr skipped port
      continue
    }
    set load_inst [[lindex $loads 0] getInst]
    if {![is_sequential [$load_inst getMaster]]
        && [worst_output_slack [sta_cell $load_inst]] < $keep} {
      dict incr skipped load
      continue
    }
    set best ""
    set best_area [expr {[$master getWidth] * [$master getHeight]}]
    set area $best_area
    foreach lib_cell [dict get $families "$function:$vt"] {
      set candidate [$db findMaster [get_name $lib_cell]]
      set candidate_area [expr {[$candidate getWidth] * [$candidate getHeight]}]
      if {$candidate_area < $best_area} {
        set best $lib_cell
        set best_area $candidate_area
      }
    }
    if {$best ne ""} {
      lappend swaps $inst $name [get_name $best]
      incr saved [expr {$area - $best_area}]
    }
  }

  # The swap goes through the database, whose callbacks keep timing and the parasitics
  # estimator in step. OpenSTA's replace_cell left the estimator inconsistent (EST-0104 on the
  # next slew report).
  set file [open $swap_file w]
  foreach {inst from to} $swaps {
    $inst swapMaster [$db findMaster $to]
    puts $file [list [$inst getName] $from $to]
  }
  close $file
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 957 [format "Downsized %d cells with %g ps of slack, %.1f um2 recovered; left alone: %s." \
    [expr {[llength $swaps] / 3}] $threshold [expr {double($saved) / $dbu / $dbu}] $skipped]
}

# Takes back each swap whose output reads under keep ps of setup slack or whose net has a pin
# over the slew limit, in a session of its own after the swaps
proc downsize_check {keep swap_file} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set slow [dict create]
  foreach pin [slew_violators] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net ne ""} {
      dict set slow [get_full_name $net] 1
    }
  }
  set file [open $swap_file]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set undo {}
  set reasons [dict create slack 0 slew 0]
  set kept 0
  set saved 0
  foreach line $lines {
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $to} {
      utl::error FLW 959 "$name is no longer a $to."
    }
    set cell [sta_cell $inst]
    set reason ""
    if {[worst_output_slack $cell] < $keep} {
      set reason slack
    }
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      if {[dict exists $slow [get_full_name $net]]} {
        set reason slew
      }
    }
    if {$reason ne ""} {
      lappend undo $inst $from
      dict incr reasons $reason
    } else {
      incr kept
      set old [$db findMaster $from]
      set new [$db findMaster $to]
      incr saved [expr {[$old getWidth] * [$old getHeight] - [$new getWidth] * [$new getHeight]}]
    }
  }
  foreach {inst from} $undo {
    $inst swapMaster [$db findMaster $from]
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 958 [format "Area recovery: %d swaps kept (%.1f um2), %d taken back (%s)." \
    $kept [expr {double($saved) / $dbu / $dbu}] [expr {[llength $undo] / 2}] $reasons]
}

# Weak drivers on the extraction
# The second round reads the routed layout. A logic cell of the xp or x1p sizes (in practice the
# first round's area recovery; the hold buffers are left alone) whose loads read more than
# limit ps of slew takes the smallest size of its function and threshold voltage that the flow's
# cell bar allows. repair_design passes over such a net while the driver's own pin is within
# the limit, and the second detailed routing lays every net anew, so the drivers get a margin
# below the 320 ps limit. detailed_placement after the repairs legalizes the wider cells.
proc strengthen_weak_drivers {limit} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set allowed [dict create]
  foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [get_name $lib_cell]]} {
        set barred 1
      }
    }
    if {!$barred && [regexp {^(.*?)(x[0-9p]+f?)_ASAP7_75t_(.)$} [get_name $lib_cell] -> function drive vt]} {
      dict lappend allowed "$function:$vt" [get_name $lib_cell]
    }
  }
  set changed 0
  set missed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*?)(xp[0-9]+|x1p[0-9]+)_ASAP7_75t_(.)$} $name -> function drive vt]
        || [regexp {^(HB|DFF|SDF|ICG|TAP|FILL|DECAP)} $name]} {
      continue
    }
    set cell [sta_cell $inst]
    if {$cell eq ""} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set worst [expr {max($worst, [get_property $load slew_max])}]
      }
    }
    if {$worst <= $limit} {
      continue
    }
    set best ""
    set best_area inf
    if {[dict exists $allowed "$function:$vt"]} {
      foreach candidate [dict get $allowed "$function:$vt"] {
        set master [$db findMaster $candidate]
        set area [expr {[$master getWidth] * [$master getHeight]}]
        if {$area < $best_area} {
          set best $candidate
          set best_area $area
        }
      }
    }
    if {$best eq ""} {
      utl::warn FLW 961 "[$inst getName] ($name) reads [format %.1f $worst] ps at its loads and has no allowed size."
      incr missed
      continue
    }
    utl::info FLW 960 "[$inst getName]: $name to $best, [format %.1f $worst] ps at its loads."
    $inst swapMaster [$db findMaster $best]
    incr changed
  }
  utl::info FLW 962 "Weak drivers over $limit ps: $changed strengthened, $missed without an allowed size."
}

# Clock balance on the routed layout
# The tree builder balances the clock-gated subtrees against the free tree on placement
# estimates, and the SRAM clock buffers join the gated trees after it (flow/post_cts.tcl). On
# run 25's routed layout that left clk_core with 84.7 ps of skew at SS: the datapath gate of the
# output unit, with no delay buffer in front of it, clocked its 533 registers from 252.4 ps, and
# the first IFFT set's gate, behind a delay buffer that it shares with the twiddle table's gate,
# clocked its registers up to 321.6 ps and its three SRAMs up to 337.1 ps, while the 11,178
# registers of the free tree lay between 266.5 and 305.6 ps. Each gate and each SRAM clock buffer
# is a root that can move as a whole: later by a BUFx12f in front of its clock input, earlier by
# taking its clock input from the input of the tree buffer that drives it. The step reads the
# arrivals of every register and macro clock pin of all four clocks at both corners with the
# routed extraction (in shift mode clk_scan runs through all four trees), and each round tries the
# moves of the roots above the earliest and the latest pin of the corner with the widest spread,
# and keeps the one that narrows the widest spread most, by 1 ps at least. A root moves in one
# direction only. A moved pin's new wire has no extraction until the layout is routed again, and
# the tree report reads the result on the routed layout.
set ::uls_delay_index 0

proc clock_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock input of a movable root: a clock gate or an SRAM clock buffer
proc root_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# Movable roots above a clock pin, innermost first
proc clock_roots {iterm} {
  set roots {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [clock_driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clkbuf_sram_* [$inst getName]]} {
      lappend roots $inst
    } elseif {![regexp {^(BUF|INV)} $master]} {
      break
    }
    set net [[root_input $inst] getNet]
  }
  return $roots
}

# {corner ps}: the late arrival of the rising clock at a pin, as the tree report reads it
proc late_arrival {pin} {
  set found {}
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if {$edge eq "rise"} {
      set time [expr {$time * 1e12}]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
  }
  return $found
}

proc iterm_arrival {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [late_arrival [get_pins $name]]
}

# {pin {corner ps}} for every register and macro clock pin of every clock
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [late_arrival $pin]
    if {[dict size $arrival]} {
      dict set found [sta::sta_to_db_pin $pin] $arrival
    }
  }
  return $found
}

# Widest spread over the corners, its corner, and its earliest and latest pin, with each pin
# moved by the shifts of its roots
proc widest_spread {arrivals roots_of shifts} {
  set result {-1 "" "" ""}
  foreach corner {slow fast} {
    set earliest ""
    set latest ""
    dict for {pin corners} $arrivals {
      if {![dict exists $corners $corner]} {
        continue
      }
      set time [dict get $corners $corner]
      foreach root [dict get $roots_of $pin] {
        if {[dict exists $shifts $root]} {
          set time [expr {$time + [dict get $shifts $root $corner]}]
        }
      }
      if {$earliest eq "" || $time < $early_time} {
        set earliest $pin
        set early_time $time
      }
      if {$latest eq "" || $time > $late_time} {
        set latest $pin
        set late_time $time
      }
    }
    if {$earliest ne "" && $late_time - $early_time > [lindex $result 0]} {
      set result [list [expr {$late_time - $early_time}] $corner $earliest $latest]
    }
  }
  return $result
}

proc spread_text {arrivals} {
  set parts {}
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $arrivals {
      if {[dict exists $corners $corner]} {
        lappend times [dict get $corners $corner]
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    lappend parts [format "%s %.1f to %.1f ps (%.1f)" $corner $low $high [expr {$high - $low}]]
  }
  return [join $parts ", "]
}

# Tree buffer that drives a root's clock input, or "" where it is no buffer
proc root_tree_buffer {root} {
  set driver [clock_driver_iterm [[root_input $root] getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  return [$driver getInst]
}

# Delay that one BUFx12f adds in front of a clock input, at each corner: the median of the
# tree's BUFx12f buffers that drive one pin
proc delay_buffer_steps {block} {
  set delays {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "BUFx12f_ASAP7_75t_L"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    # Only a buffer beside its load, as the delay buffers are placed
    set load_inst [[lindex $loads 0] getInst]
    lassign [$inst getLocation] x y
    lassign [$load_inst getLocation] load_x load_y
    if {abs($x - $load_x) + abs($y - $load_y) > 5 * [$block getDbUnitsPerMicron]} {
      continue
    }
    set before [iterm_arrival [$inst findITerm A]]
    set after [iterm_arrival [lindex $loads 0]]
    foreach corner {slow fast} {
      if {[dict exists $before $corner] && [dict exists $after $corner]} {
        dict lappend delays $corner [expr {[dict get $after $corner] - [dict get $before $corner]}]
      }
    }
  }
  set steps {}
  foreach corner {slow fast} {
    if {![dict exists $delays $corner]} {
      utl::error FLW 995 "No clock tree BUFx12f with one load to measure the delay step at the $corner corner."
    }
    set sorted [lsort -real [dict get $delays $corner]]
    dict set steps $corner [lindex $sorted [expr {[llength $sorted] / 2}]]
  }
  return $steps
}

proc balance_clocks {} {
  set block [ord::get_db_block]
  set arrivals [sink_arrivals]
  utl::info FLW 990 "Clock pins before the balance: [spread_text $arrivals]."

  # Roots above each pin, and what each move of a root shifts
  set roots_of {}
  set roots {}
  dict for {pin corners} $arrivals {
    set above [clock_roots $pin]
    dict set roots_of $pin $above
    foreach root $above {
      dict set roots $root 1
    }
  }
  set step [delay_buffer_steps $block]
  utl::info FLW 996 [format "A BUFx12f in front of a clock input adds %.1f ps at the slow corner and %.1f ps at the fast corner." \
    [dict get $step slow] [dict get $step fast]]
  set bypass {}
  foreach root [dict keys $roots] {
    set tree_buffer [root_tree_buffer $root]
    if {$tree_buffer eq ""} {
      continue
    }
    set at_buffer [iterm_arrival [$tree_buffer findITerm A]]
    set at_root [iterm_arrival [root_input $root]]
    if {[llength [dict keys $at_buffer]] != 2 || [llength [dict keys $at_root]] != 2} {
      utl::warn FLW 998 "No arrival at both corners ahead of [$root getName] ($at_buffer; $at_root), so it is not moved earlier."
      continue
    }
    foreach corner {slow fast} {
      dict set bypass $root $corner [expr {[dict get $at_buffer $corner] - [dict get $at_root $corner]}]
    }
  }

  # Greedy rounds on the predicted arrivals
  set shifts {}
  set moves {}
  for {set round 0} {$round < 12} {incr round} {
    lassign [widest_spread $arrivals $roots_of $shifts] spread corner earliest latest
    set best ""
    set best_spread [expr {$spread - 1.0}]
    foreach {pin direction} [list $earliest later $latest earlier] {
      foreach root [dict get $roots_of $pin] {
        set count [expr {[dict exists $moves $root] ? [dict get $moves $root] : 0}]
        if {$direction eq "later"} {
          if {$count < 0 || $count >= 3} {
            continue
          }
          set change $step
        } else {
          if {$count != 0 || ![dict exists $bypass $root]} {
            continue
          }
          set change [dict get $bypass $root]
        }
        set trial $shifts
        foreach c {slow fast} {
          set now [expr {[dict exists $trial $root $c] ? [dict get $trial $root $c] : 0.0}]
          dict set trial $root $c [expr {$now + [dict get $change $c]}]
        }
        set result [lindex [widest_spread $arrivals $roots_of $trial] 0]
        utl::info FLW 991 [format "Round %d: %s %s predicts %.1f ps (now %.1f ps at the %s corner)." \
          $round $direction [$root getName] $result $spread $corner]
        if {$result < $best_spread} {
          set best [list $direction $root $trial]
          set best_spread $result
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best direction root shifts
    dict set moves $root [expr {$direction eq "later" ? ([dict exists $moves $root] ? [dict get $moves $root] : 0) + 1 : -1}]
    utl::info FLW 992 [format "Move %s %s: widest spread %.1f ps predicted." [$root getName] $direction $best_spread]
  }

  # The moves
  set index 0
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  dict for {root count} $moves {
    set input [root_input $root]
    if {$count < 0} {
      set upper [[[root_tree_buffer $root] findITerm A] getNet]
      $input disconnect
      $input connect $upper
      utl::info FLW 997 "[$root getName] clocked from [$upper getName], ahead of its tree buffer."
      continue
    }
    for {set k 0} {$k < $count} {incr k} {
      set net [$input getNet]
      set name "eco_clock_delay_$index"
      incr index
      set buffer [odb::dbInst_create $block $master $name]
      set delayed [odb::dbNet_create $block "${name}_y"]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $input disconnect
      $input connect $delayed
      lassign [$root getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    utl::info FLW 997 "[$root getName] delayed by $count BUFx12f."
  }
  lassign [widest_spread $arrivals $roots_of $shifts] spread corner earliest latest
  utl::info FLW 993 [format "Widest spread %.1f ps predicted at the %s corner after %d moved roots, from %s to %s." \
    $spread $corner [dict size $moves] [[$earliest getInst] getName] [[$latest getInst] getName]]
  # The moved inputs' nets and the new ones have no extraction until the layout is routed again.
  utl::info FLW 974 "Clock pins after the balance, the changed nets unextracted: [spread_text [sink_arrivals]]."
}

proc estimate_after_repair {} {
  if {![env_var_exists_and_non_empty ULS_ECO_SPEF]} {
    estimate_parasitics -global_routing
  }
}

switch $step {
  area {
    # Area recovery, first round only
    # The swaps leave the parasitics estimator with invalid nets that only a new session clears
    # (EST-0104 at the next repair when they ran in the functional session).
    load_mode $start $::env(ULS_FUNC_SDC)
    route_for_estimates
    report_mode "functional mode before area recovery"
    downsize_by_slack $area_slack $area_keep $eco_dir/eco_area.swaps
    write_db $eco_dir/eco_area.odb
  }
  area_check {
    load_mode $eco_dir/eco_area.odb $::env(ULS_FUNC_SDC)
    route_for_estimates
    report_mode "functional mode after the swaps"
    downsize_check $area_keep $eco_dir/eco_area.swaps
    write_db $eco_dir/eco_area.odb
  }
  skew {
    # Clock balance, routed start only
    if {![env_var_exists_and_non_empty ULS_ECO_SPEF]} {
      utl::error FLW 994 "The clock balance reads the routed layout's extraction (ULS_ECO_SPEF)."
    }
    load_mode $start $::env(ULS_FUNC_SDC)
    read_spef -corner slow $::env(ULS_ECO_SPEF)
    read_spef -corner fast $::env(ULS_ECO_SPEF)
    report_mode "functional mode before the clock balance"
    if {[catch {balance_clocks} message]} {
      puts $::errorInfo
      utl::error FLW 999 "Clock balance failed: $message"
    }
    remove_fillers
    detailed_placement
    check_placement -verbose
    report_mode "functional mode after the clock balance"
    write_db $eco_dir/eco_skew.odb
  }
  func {
    # Slew, load, setup and hold in the functional mode
    if {[file exists $eco_dir/eco_area.odb]} {
      set start $eco_dir/eco_area.odb
    }
    if {[file exists $eco_dir/eco_skew.odb]} {
      set start $eco_dir/eco_skew.odb
    }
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
      strengthen_weak_drivers 200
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
