# Clock insertion delay and skew of every clock, by mode and corner

set odb_file build/flow/results/asap7/nukus_uls/run7_eco/6_final.odb
if {[info exists ::env(ULS_CHECK_ODB)]} {
  set odb_file $::env(ULS_CHECK_ODB)
}
set modes {func constraints/nukus_uls_func.sdc shift constraints/nukus_uls_shift.sdc}
if {[info exists ::env(ULS_CHECK_MODES)]} {
  set modes $::env(ULS_CHECK_MODES)
}
set out_dir build/checks/tree
set corners {SS TT FF}
set insertion_limit 350.0
set skew_limit 80.0

proc fail {message} {
  puts "TREE_REPORT FAIL: $message"
  exit 1
}

# One session for each mode and corner, as in hold_table.tcl
if {[info exists ::env(ULS_TREE_SESSION)]} {
  lassign $::env(ULS_TREE_SESSION) mode corner
  set rows [open $out_dir/${mode}_$corner.rows w]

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

  set tree_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      incr tree_cells
    }
  }
  puts $rows "TREE $tree_cells"

  # Latency at every register and macro clock pin
  # The late arrival of the clock's rising edge at each sink, with the SDC's late derate. Clock
  # gates are nodes of the tree, not sinks, so they are not counted. With scan_en held at 1,
  # OpenSTA passes only the falling edge through an ICGx1, so a sink behind one is read from the
  # falling edge less half a period.
  foreach clock [all_clocks] {
    set half_period [expr {[get_property $clock period] / 2.0}]
    set earliest ""
    set latest ""
    set unread 0
    foreach pin [all_registers -clock_pins -clock $clock] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        set arrival [get_property $pin arrival_max_fall]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          incr unread
          continue
        }
        set arrival [expr {$arrival - $half_period}]
      }
      set earliest [expr {$earliest eq "" ? $arrival : min($earliest, $arrival)}]
      set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
    }
    if {$latest eq "" || $unread} {
      puts $rows "UNREAD [get_name $clock] $unread"
    } else {
      puts $rows "CLOCK [get_name $clock] $earliest $latest [expr {$latest - $earliest}]"
    }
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

set table [open $out_dir/tree_report.txt w]
set header [format "%-6s %-6s %-10s %12s %12s %10s" mode corner clock earliest_ps insertion_ps skew_ps]
puts $header
puts $table $header
set misses {}
set worst_insertion 0.0
set worst_skew 0.0
set reported 0
foreach {mode sdc} $modes {
  foreach corner $corners {
    set log $out_dir/${mode}_$corner.log
    file delete -force $out_dir/${mode}_$corner.rows
    set ::env(ULS_TREE_SESSION) [list $mode $corner]
    if {[catch {exec openroad -no_init -no_splash -threads 2 -exit [info script] < /dev/null > $log 2>@1} error]} {
      fail "timing session $mode $corner failed ($error), see $log"
    }
    if {[catch {open $out_dir/${mode}_$corner.rows} rows]} {
      fail "no results from session $mode $corner, see $log"
    }
    set done 0
    set clocks 0
    while {[gets $rows line] >= 0} {
      if {[regexp {^TREE (\d+)$} $line -> tree_cells]} {
        if {$tree_cells == 0} {
          fail "no clock tree buffers (clkbuf*) in $odb_file, which must be taken after CTS"
        }
      } elseif {[regexp {^CLOCK (\S+) (\S+) (\S+) (\S+)$} $line -> clock earliest latest skew]} {
        set row [format "%-6s %-6s %-10s %12.1f %12.1f %10.1f" $mode $corner $clock $earliest $latest $skew]
        puts $row
        puts $table $row
        incr clocks
        incr reported
        set worst_insertion [expr {max($worst_insertion, $latest)}]
        set worst_skew [expr {max($worst_skew, $skew)}]
        if {$latest > $insertion_limit} {
          lappend misses "$clock insertion $latest ps in $mode $corner"
        }
        if {$skew > $skew_limit} {
          lappend misses "$clock skew $skew ps in $mode $corner"
        }
      } elseif {[regexp {^UNREAD (\S+) (\d+)$} $line -> clock unread]} {
        fail "no clock arrival at $unread sinks of $clock in $mode $corner, see $log"
      } elseif {$line eq "DONE"} {
        set done 1
      } else {
        fail "unparsed line from session $mode $corner: $line"
      }
    }
    close $rows
    if {!$done || !$clocks} {
      fail "incomplete results from session $mode $corner, see $log"
    }
  }
}

set figure [format "worst insertion %.1f ps (limit %.0f), worst skew %.1f ps (limit %.0f), %d clock reports" \
  $worst_insertion $insertion_limit $worst_skew $skew_limit $reported]
puts $table $figure
close $table
if {[llength $misses]} {
  fail "$figure; [llength $misses] misses, first [lindex $misses 0]"
}
puts "TREE_REPORT PASS: $figure"
