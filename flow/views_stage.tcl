# Output stage session of the views' wire tables (flow/views.tcl starts it)
#
# The wire session of flow/views.tcl writes a netlist of the block's output stages alone: each
# output port, its net with every cell pin on it, and the driving buffer's input as a port of
# its own. This session reads that netlist with the same libraries, the output nets' parasitics
# cut from the views' SPEF, and constraints that give each buffer input the earliest and the
# latest slew that it has in the block. It then times every port at each load of its list, one
# load a port in each round, with the parasitics read again after the loads are set, as the
# wire session does, since OpenSTA keeps the reduced model of a net from its first timing. A
# round takes milliseconds here against about 9 s on the whole block, so each port can be
# timed at thousands of loads. For each load it writes the buffer input's delay to the port
# (the arrival at the port with the input at time 0), earliest and latest, rising and falling,
# and the port's slowest slew of each direction. The wire session checks that these give the
# block's own arrivals at its timed loads before it uses them.

set dir $::env(ULS_STAGE_DIR)
set corner $::env(ULS_STAGE_CORNER)
set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
suppress_message STA 1212
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_verilog $dir/stages.v
link_design nukus_uls
read_sdc $dir/stages.sdc
# The cut file names nodes of neighbouring nets in coupling capacitors. Those nets are not in
# this netlist; the reader grounds each coupling capacitor on the output net's own node as it
# does on the block, and warns about the other node.
suppress_message STA 1654
suppress_message STA 1656
suppress_message STA 1657
read_spef $dir/outputs.spef

set file [open $dir/loads.tcl]
set loads [read $file]
close $file
set rounds 0
dict for {port list} $loads {
  set rounds [expr {max($rounds, [llength $list])}]
}

set out [open $dir/stage_timing.tcl w]
set timing {}
for {set round 0} {$round < $rounds} {incr round} {
  set probes {}
  dict for {port list} $loads {
    if {$round < [llength $list]} {
      dict set probes $port [lindex $list $round]
    }
  }
  set_load 0 [all_outputs]
  dict for {port load} $probes {
    set_load $load [get_ports $port]
  }
  read_spef -increment $dir/outputs.spef
  dict for {port load} $probes {
    sta::redirect_string_begin
    report_arrival -digits 6 $port
    set report [sta::redirect_string_end]
    set found 0
    foreach line [split $report \n] {
      if {[regexp {^\s*\(stage_input \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_min rise_max \
             fall_min fall_max]} {
        incr found
      } elseif {[string trim $line] ne "" && ![regexp {^\s*r \S+:\S+ f \S+:\S+$} $line]} {
        utl::error FLW 989 "unread line in the stage arrival report of $port at $load fF: $line"
      }
    }
    set values [list $rise_min $rise_max $fall_min $fall_max \
      [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_max_fall]]
    if {$found != 1 || [llength [lmap value $values {expr {[string is double -strict $value] ? 1 : \
        [continue]}}]] != 6} {
      utl::error FLW 989 "no stage timing of $port at $load fF: $report"
    }
    dict lappend timing $port $values
  }
}
puts $out $timing
close $out
puts "output stages: [dict size $loads] ports timed in $rounds rounds"
exit 0
