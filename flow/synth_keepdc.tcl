# Synthesis that keeps the RTL's don't-care start states (SYNTH_SCRIPT)
#
# Yosys reads a register's undefined start value as a free choice. A register whose next value
# is a constant or itself (u_ldpc.z[4] takes 1 at every load and holds otherwise) is then
# replaced by that constant (opt_dff), and a register bit that is loaded with a copy of its
# neighbour (the sign bit above a product) is merged into it (wreduce). Both are right for any
# start value that synthesis picks, but the netlist then differs from the RTL before the first
# load, and sign-off's comparison with the RTL finds no partner for 13 register bits and leaves
# everything that they feed unproved. The setattr keep of flow/synth_registers.tcl holds off
# opt_merge, not these two steps.
#
# Yosys's -keepdc switches off every optimization that changes the circuit's behaviour on
# undefined bits. The flow's synthesis script (the flow's scripts/synth.tcl, sourced unchanged
# at the end) runs Yosys's synth command and opt without it. This script defines both as
# procedures of the same name, which Tcl finds before the commands themselves: synth runs the
# coarse and fine steps of Yosys's own synth script, in its order, with -keepdc on opt, opt_expr
# and wreduce, and opt adds -keepdc. Every other step is Yosys's own. An option of synth that
# this script does not implement stops synthesis.

proc uls_keepdc_opt {args} {
  yosys opt -keepdc {*}$args
}

proc opt {args} {
  if {"-sat" in $args} {
    error "synth_keepdc: opt -sat cannot keep don't-care bits"
  }
  puts "synth_keepdc: opt -keepdc $args"
  uls_keepdc_opt {*}$args
}

proc synth {args} {
  set top ""
  set run ":"
  set flatten 0
  set nofsm 0
  set nordff 0
  set noabc 0
  set booth 0
  set extra_maps {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set arg [lindex $args $i]
    switch -exact -- $arg {
      -top { incr i; set top [lindex $args $i] }
      -run { incr i; set run [lindex $args $i] }
      -flatten { set flatten 1 }
      -nofsm { set nofsm 1 }
      -nordff { set nordff 1 }
      -noabc { set noabc 1 }
      -booth { set booth 1 }
      -extra-map { incr i; lappend extra_maps [lindex $args $i] }
      default { error "synth_keepdc: synth option $arg is not implemented" }
    }
  }
  set labels {begin coarse fine check}
  lassign [split $run :] from to
  set first [expr {$from eq "" ? 0 : [lsearch -exact $labels $from]}]
  set last [expr {$to eq "" ? [llength $labels] : [lsearch -exact $labels $to]}]
  if {$first < 0 || $last < 0} {
    error "synth_keepdc: unknown label in -run $run"
  }
  puts "synth_keepdc: synth $args (labels [lrange $labels $first [expr {$last - 1}]])"
  foreach label [lrange $labels $first [expr {$last - 1}]] {
    switch -exact -- $label {
      begin {
        if {$top ne ""} {
          yosys hierarchy -check -top $top
        } else {
          yosys hierarchy -check
        }
      }
      coarse {
        yosys proc
        yosys check
        if {$flatten} { yosys flatten }
        yosys opt_expr -keepdc
        yosys opt_clean
        yosys check
        uls_keepdc_opt -nodffe -nosdff
        if {!$nofsm} { yosys fsm }
        uls_keepdc_opt
        yosys wreduce -keepdc
        yosys peepopt
        yosys opt_clean
        if {$booth} { yosys booth }
        yosys alumacc
        yosys share
        uls_keepdc_opt
        if {$nordff} {
          yosys memory -nomap -nordff
        } else {
          yosys memory -nomap
        }
        yosys opt_clean
      }
      fine {
        uls_keepdc_opt -fast -full
        yosys memory_map
        uls_keepdc_opt -full
        if {[llength $extra_maps] == 0} {
          yosys techmap
        } else {
          set maps [list -map +/techmap.v]
          foreach map $extra_maps { lappend maps -map $map }
          yosys techmap {*}$maps
        }
        uls_keepdc_opt -fast
        if {!$noabc} {
          yosys abc
          uls_keepdc_opt -fast
        }
      }
      check {
        yosys hierarchy -check
        yosys stat
        yosys check
      }
    }
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
