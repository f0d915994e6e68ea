# load-hold ECO on a routed top, its edit. Records behind a counting load end
# wait at the dispatcher's decode stage until the load is complete and the
# load turn in flight has ended, so each row's push becomes push && !hold,
# with hold = load_counting || (load_complete && load_turn_busy).
#
# Synthesis built each push and some of their inverses in gates of their
# own, which the net list POINTS gives (scripts/load_hold_nets.py). Each such
# gate takes the hold term as one more input, an AND the clear term and an
# OR the hold, as its wider twin in the same place; a gate that has no wider
# twin gets a two-input gate behind it. The hold term is new logic from the
# registers that the RTL names.
#
# START and START_SPEF name the grade's routed database and extraction, SDC_DIR
# its constraints, MARGIN its setup margin (ps), OUT the edited and legalized
# database, which flow/fdg_top/load_hold_route.tcl routes.
set flow_corners {ss tt ff}
source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
source flow/lib/eco.tcl
source flow/lib/grade.tcl

set start $::env(START)
set start_spef $::env(START_SPEF)
set sdc_dir $::env(SDC_DIR)
set out $::env(OUT)
file mkdir [file dirname $out]

read_db $start
top_settings
set ::clock_tree_built 1
foreach corner $flow_corners {
  read_spef -corner $corner $start_spef
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

set masters [instance_masters]
set pins_before [net_pins]
remove_fillers
read_constraints $sdc_dir/fdg_top.func.sdc
report_setup "load hold start func"
report_hold "load hold start func"
set start_worst [worst_slack max]

set block [ord::get_db_block]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "load hold: no master $name"
  }
  return $found
}

# a name as the netlist gives it, or with its brackets escaped as the
# database may keep them
proc find_inst {name} {
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [[ord::get_db_block] findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "load hold: no instance $name"
}

proc register_output {name} {
  set inst [find_inst $name]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "load hold: $name/QN is not connected"
  }
  return $net
}

# the mean position of the cells on a list of nets, for a new cell's start
proc centre_of {nets} {
  set x 0
  set y 0
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  return [list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]]
}

proc new_cell {master_name name location connections} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  puts "load hold: $name ($master_name)"
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# hold term; cells and nets take different names, which a netlist needs
set counting [register_output u_dispatcher.load_counting_reg]
set complete [register_output load_complete_reg]
set turn_count [lmap bit {0 1 2 3 4} {register_output u_sequencer.turn_count\[$bit\]_reg}]
set kind_low [register_output u_sequencer.seq_kind\[0\]_reg]
set kind_high [register_output u_sequencer.seq_kind\[1\]_reg]
set sources [concat $counting $complete $turn_count $kind_low $kind_high]
set location [centre_of $sources]

set turn_idle [new_net eco_load_hold_turn_idle]
new_cell AND5x1_ASAP7_75t_L eco_load_hold_gate_turn_idle $location \
  [list A [lindex $turn_count 0] B [lindex $turn_count 1] C [lindex $turn_count 2] D [lindex $turn_count 3] E [lindex $turn_count 4] Y $turn_idle]
set kind_high_q [new_net eco_load_hold_kind]
new_cell INVx1_ASAP7_75t_L eco_load_hold_gate_kind $location [list A $kind_high Y $kind_high_q]
set no_turn [new_net eco_load_hold_no_turn]
new_cell OR4x1_ASAP7_75t_L eco_load_hold_gate_no_turn $location \
  [list A $complete B $turn_idle C $kind_low D $kind_high_q Y $no_turn]
set clear [new_net eco_load_hold_clear]
new_cell AND2x2_ASAP7_75t_L eco_load_hold_gate_clear $location [list A $no_turn B $counting Y $clear]
set hold [new_net eco_load_hold]
new_cell INVx1_ASAP7_75t_L eco_load_hold_gate_hold $location [list A $clear Y $hold]

# the push gates
set handle [open $::env(POINTS)]
set points [split [string trim [read $handle]] \n]
close $handle
set changed {}
foreach point $points {
  lassign $point name pin net_name kind
  set inst [find_inst $name]
  set output [[$inst findITerm $pin] getNet]
  if {$output eq "NULL" || [$output getName] ne $net_name} {
    error "load hold: $name/$pin does not drive $net_name"
  }
  set extra [expr {$kind eq "and" ? $clear : $hold}]
  set old [[$inst getMaster] getName]
  set twin ""
  if {[regexp {^(AND|OR)([2-4])(x\w+_ASAP7_75t_S?L)$} $old all family inputs rest]} {
    set twin $family[expr {$inputs + 1}]$rest
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      set twin ""
    }
  }
  if {$twin ne ""} {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set new_pin [lindex {A B C D E} $inputs]
    lappend connections $new_pin $extra
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    new_cell $twin $name $location $connections
    lappend changed $name
  } else {
    set before [new_net ${net_name}_eco_load_hold]
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $before
    set gate [expr {$kind eq "and" ? "AND2x2_ASAP7_75t_L" : "OR2x2_ASAP7_75t_L"}]
    new_cell $gate ${name}_eco_load_hold_gate [centre_of [list $output]] [list A $before B $extra Y $output]
  }
}
global_connect
puts "load hold: [llength $points] push gates changed, [llength $changed] as their wider twins"

# The nets of a replaced gate lose their parasitics with the old cell, which
# left the timing below blind to the slower twin (an OR5 on row B's inverse
# push read 9.5 ps slower only after routing), so the start's extraction is
# read again.
foreach corner $flow_corners {
  read_spef -corner $corner $start_spef
}
report_setup "load hold edited func"
report_hold "load hold edited func"

# The push gates sit on the dispatcher's paths, the top's worst. Where the
# edit leaves a path under both the grade's repair margin and the start's
# worst slack at SS, the wider twin on it swaps to its SLVT twin first, and
# then the cells of any path still under swap to theirs; no wire changes.
# Paths that were under the margin before are left as they were. Hold is
# repaired in either mode only below zero.
set margin [expr {min($::env(MARGIN), $start_worst)}]
report_setup_classes "load hold edited" ss $margin 10
foreach name $changed {
  set path [lindex [find_timing_paths -path_delay max -scenes ss -through [get_pins $name/Y] -sort_by_slack] 0]
  set inst [find_inst $name]
  set twin [slvt_twin [[$inst getMaster] getName]]
  if {$path ne "" && [get_property $path slack] < $margin && $twin ne ""} {
    $inst swapMaster $twin
    puts "load hold: $name to [$twin getName], [format %.1f [get_property $path slack]] ps through it"
  }
}
report_setup_classes "load hold twins" ss $margin 10
if {[worst_slack max] < $margin} {
  swap_paths_to_slvt ss $margin
  report_setup_classes "load hold swapped" ss $margin 10
}
set delay_cells 0
foreach mode {shift func} {
  read_constraints $sdc_dir/fdg_top.$mode.sdc
  if {[worst_slack min] < 0} {
    repair_timing -hold -hold_margin 0 -max_buffer_percent 20
    pad_hold_endpoints
  }
  report_hold "load hold repaired $mode"
}
report_setup "load hold repaired func"
report_flavours "load hold repaired"
legalize_new $masters
write_db $out
