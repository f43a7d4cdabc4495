# Timing and layout sessions for scripts/check_views.py

lassign $::env(ULS_CHECK_SESSION) session mode corner
set views $::env(ULS_CHECK_VIEWS)
set rows [open $::env(ULS_CHECK_ROWS) w]

proc emit {args} {
  puts $::rows [join $args \t]
}

proc microns {value} {
  format %.4f [expr {$value / 1000.0}]
}

proc picoseconds {seconds} {
  format %.4f [expr {$seconds * 1e12}]
}

# Kit libraries of one corner
# The clock gates' falling arc loses its condition, as in the views' own sessions, so that
# scan_en held at 1 does not stop the rising edge at the five gates.
proc read_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    set file [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
    set text [read $file]
    close $file
    regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $::env(ULS_CHECK_ROWS).$vt.lib
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
    file delete $copy
  }
  read_liberty $lib_dir/fakeram7_256x32.lib
  read_liberty $lib_dir/fakeram7_128x64.lib
}

# Worst slack of the paths from or to each listed port
proc port_slacks {ports} {
  foreach name $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      emit MISSING $name
      continue
    }
    set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set ends [sta::find_timing_paths $direction $port -path_delay $side -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $ends]} {
        emit SLACK $name $side [picoseconds [[lindex $ends 0] slack]]
      } else {
        emit SLACK $name $side none
      }
    }
  }
}

# Layout: the abstract as OpenROAD reads it, beside the database
if {$session eq "lef"} {
  read_db $::env(ULS_CHECK_ODB)
  read_lef -library $views/nukus_uls.lef
  set master [[ord::get_db] findMaster nukus_uls]
  emit SIZE [microns [$master getWidth]] [microns [$master getHeight]]
  foreach mterm [$master getMTerms] {
    emit PIN [$mterm getName] [$mterm getIoType] [$mterm getSigType]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        emit PINBOX [$mterm getName] [[$box getTechLayer] getName] [microns [$box xMin]] \
          [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    emit OBS [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]
  }

  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    emit PORT [$bterm getName] [$bterm getIoType] [$bterm getSigType]
  }

  # Every supply shape on M8 and M9, via enclosures included
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          if {$layer in {M8 M9}} {
            emit METAL $name $layer [microns [$box xMin]] [microns [$box yMin]] \
              [microns [$box xMax]] [microns [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M8 M9}} {
            emit METAL $name [$layer getName] [microns [expr {$x + [$shape xMin]}]] \
              [microns [expr {$y + [$shape yMin]}]] [microns [expr {$x + [$shape xMax]}]] \
              [microns [expr {$y + [$shape yMax]}]]
          }
        }
      }
    }
  }
  emit DONE
  close $rows
  exit 0
}

read_libraries $corner

# The project's SDC, read as sign-off reads it
if {$session eq "project"} {
  read_db $::env(ULS_CHECK_ODB)
  read_spef $views/nukus_uls.spef
  set ::clock_tree_built 1
  read_sdc constraints/nukus_uls_$mode.sdc
}

# The delivered SDC on the final netlist, in OpenSTA alone
if {$session eq "delivered"} {
  read_verilog $views/nukus_uls.v
  link_design nukus_uls
  read_spef $views/nukus_uls.spef
  puts "SDC_BEGIN"
  read_sdc $views/nukus_uls_${mode}_$corner.sdc
  puts "SDC_END"
}

if {$session in {project delivered}} {
  set report $::env(ULS_CHECK_ROWS).clocks
  report_clock_properties > $report
  write_sdc -no_timestamp -digits 4 $::env(ULS_CHECK_ROWS).sdc
  port_slacks $::env(ULS_CHECK_PORTS)
  emit DONE
  close $rows
  exit 0
}

# Functional model conditions: the delivered SDC without drivers, output loads or derates
# The resets' hold false path is dropped too, so that their earliest paths to the outputs are
# timed. No other row starts at a reset.
if {$session eq "model"} {
  read_db $::env(ULS_CHECK_ODB)
  read_spef $views/nukus_uls.spef
  set file [open $views/nukus_uls_func_$corner.sdc]
  set text [read $file]
  close $file
  regsub -all -line {^set_driving_cell .*$} $text {} text
  if {![regsub -all -line {^set_false_path -hold -from \$reset_ports$} $text {} text]} {
    error "no hold false path from the resets in nukus_uls_func_$corner.sdc"
  }
  set copy $::env(ULS_CHECK_ROWS).sdc
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  read_sdc $copy
  unset_timing_derate
  set_load 0 [all_outputs]

  # Insertion of every clock, rise and fall
  foreach clock [all_clocks] {
    set name [get_name $clock]
    report_clock_latency -clock $clock -include_internal_latency -digits 4 > $::env(ULS_CHECK_ROWS).$name
  }

  # Setup and hold margin of each input against its clock's registers, as the model defines
  # it: the data delay from the port, less the capture clock's delay, plus the check's margin
  foreach {name clock} $::env(ULS_CHECK_INPUTS) {
    foreach edge {rise fall} {
      foreach side {max min} {
        set worst ""
        foreach end [sta::find_timing_paths -${edge}_from [get_ports $name] -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {![$end is_check] || [get_name [$end target_clk]] ne $clock} continue
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          if {$side eq "max"} {
            set margin [expr {$data - [$end target_clk_delay] + [$end margin]}]
          } else {
            set margin [expr {[$end target_clk_delay] - $data + [$end margin]}]
          }
          set worst [expr {$worst eq "" ? $margin : max($worst, $margin)}]
        }
        emit INPUT $name $clock $edge $side [expr {$worst eq "" ? "none" : [picoseconds $worst]}]
      }
    }
  }

  # Latest and earliest arrival at each output from a register of its clock
  foreach {name clock} $::env(ULS_CHECK_OUTPUTS) {
    foreach edge {rise fall} {
      set row [list OUTPUT $name $clock $edge]
      foreach side {max min} {
        set found ""
        foreach end [sta::find_timing_paths -${edge}_to [get_ports $name] -path_delay $side \
                       -group_path_count 100000 -endpoint_path_count 100000] {
          if {![$end is_output_delay] || [[[[$end path] start_path] pin] is_top_level_port]} continue
          if {[get_name [sta::get_property $end startpoint_clock]] ne $clock} continue
          set arrival [$end data_arrival_time]
          set found [expr {$found eq "" ? $arrival : $side eq "max" ? max($found, $arrival) : min($found, $arrival)}]
        }
        lappend row [expr {$found eq "" ? "none" : [picoseconds $found]}]
      }
      emit {*}$row
    }
  }

  # Latest and earliest delay from a reset to the outputs that drop with it
  foreach {name input} $::env(ULS_CHECK_RESET_ARCS) {
    foreach edge {rise fall} {
      set row [list RESET $name $input $edge]
      foreach side {max min} {
        set found ""
        foreach end [sta::find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $name] \
                       -path_delay $side -group_path_count 100000 -endpoint_path_count 100000] {
          set delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set found [expr {$found eq "" ? $delay : $side eq "max" ? max($found, $delay) : min($found, $delay)}]
        }
        lappend row [expr {$found eq "" ? "none" : [picoseconds $found]}]
      }
      emit {*}$row
    }
  }
  emit DONE
  close $rows
  exit 0
}

error "unknown session $session"
