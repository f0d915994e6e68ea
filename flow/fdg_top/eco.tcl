set flow_corners {ss tt ff}
source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
source flow/lib/eco.tcl
read_db build/fdg_top/6_final.odb
top_settings
set ::clock_tree_built 1

# the final stage's extraction, read ahead of the constraints so that the
# port budgets take their reference from the extracted tree
foreach corner $flow_corners {
  read_spef -corner $corner build/fdg_top/6_final.spef
}

set masters [instance_masters]
set pins_before [net_pins]
set delay_cells 0

# SRAM clock taps
# The clock tree stage chose each SRAM's tap on placement estimates, and the
# pins came out of routing 14 to 65 ps after the registers' mean. Each SRAM
# buffer moves to the register tree net that has a sink within 100 um of it
# whose extracted arrival, plus the new input wire and the buffer's own stage
# as measured, lies nearest that mean. Within 25 um and within 50 um the two
# SRAMs at the north ends of the columns found no sink nearer than 54 ps
# late; the upper levels of the tree lie some 80 um south of them.
read_constraints constraints/fdg_top.func.sdc
unset_timing_derate
set block [ord::get_db_block]

# Delay (ps) of a new clock input wire of a given length (um) from a tree net:
# the wire's own RC on M6, where the upper clock nets route (11.9 ohm and
# 0.176 fF per um, half of r c L squared), and the driver's some 250 ohm into
# the wire's capacitance.
proc tap_wire_delay {length} {
  expr {0.5 * 0.0119 * 0.176 * $length * $length + 0.25 * 0.176 * $length}
}
set micron [$block getDbUnitsPerMicron]
set tree_nets {}
foreach net [$block getNets] {
  if {[string match *core_clk_registers* [$net getName]] && [$net getSigType] eq "CLOCK"} {
    lappend tree_nets $net
  }
}

# leaves of the register tree
# The builder's tree over the west region, among the SRAMs, gave one buffer of
# its fourth level sixteen leaves spread over some 50 um, and the flops below
# its far leaves came out about 40 ps after the rest, which set most of the
# registers' spread. Each leaf buffer whose flops' mean extracted arrival lies
# more than 10 ps from the registers' mean, worst first, moves its input to
# the upper tree net that has a buffer input within 50 um of it whose
# arrival, plus the new input wire and the leaf's own stage as measured, lies
# nearest that mean, if
# that comes within 8 ps of it. Each net takes at most two moved leaves, since
# the estimate leaves out the load that a move adds to the new net. The stage
# is measured with the old input slew, which the move improves, so the
# estimate errs late.
set register_pins [dict get [clock_sinks] register]
set register_arrival [mean_arrival $register_pins]
set upper_sinks {}
set leaves {}
foreach net $tree_nets {
  set flops {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers $iterm $pin
    } else {
      lappend flops $pin
    }
  }
  if {[llength $flops] && ![llength $buffers]} {
    lappend leaves [[driver_iterm $net] getInst] $flops
  } elseif {[llength $buffers] && ![llength $flops]} {
    foreach {iterm pin} $buffers {
      lassign [$iterm getAvgXY] found x y
      lappend upper_sinks [list $net $x $y [get_property $pin arrival_max_rise]]
    }
  }
}
set far_leaves {}
foreach {leaf flops} $leaves {
  set input_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
  set stage [expr {[mean_arrival $flops] - $input_arrival}]
  set offset [expr {$input_arrival + $stage - $register_arrival}]
  if {abs($offset) > 10} {
    lappend far_leaves [list $leaf $stage $offset]
  }
}
set moved 0
set taken {}
foreach far [lsort -decreasing -real -command {apply {{a b} {expr {abs([lindex $a 2]) < abs([lindex $b 2]) ? -1 : 1}}}} $far_leaves] {
  lassign $far leaf stage offset
  set input [$leaf findITerm A]
  lassign [$input getAvgXY] found leaf_x leaf_y
  set best [$input getNet]
  set best_offset $offset
  foreach sink $upper_sinks {
    lassign $sink net x y arrival
    set distance [expr {double(abs($x - $leaf_x) + abs($y - $leaf_y)) / $micron}]
    if {$net eq [$input getNet] || $distance > 50} continue
    if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= 2} continue
    set candidate [expr {$arrival + [tap_wire_delay $distance] + $stage - $register_arrival}]
    if {abs($candidate) < abs($best_offset)} {
      set best $net
      set best_offset $candidate
    }
  }
  if {abs($best_offset) <= 8} {
    set from [[$input getNet] getName]
    $input disconnect
    $input connect $best
    dict incr taken [$best getName]
    incr moved
    puts [format "eco: leaf %s from %s to %s, %+.1f ps to %+.1f ps from the registers' mean expected" \
      [$leaf getName] $from [$best getName] $offset $best_offset]
  } else {
    puts [format "eco: leaf %s stays at %+.1f ps from the registers' mean" [$leaf getName] $offset]
  }
}
puts "eco: $moved leaves of [expr {[llength $leaves] / 2}] moved"

# far flops of the core_clk trees
# The builder can give a leaf a flop far from the rest of its cluster; one
# relay flop in the spine, 37 um from its leaf, took a global route of some
# 250 um around the crowded spine and a clock slew of 769 ps. Each register
# clock pin over 150 ps of slew moves to the leaf net of a core_clk tree whose
# buffer lies nearest it within 20 um, among those whose flops' mean arrival,
# plus the new wire, lies within 10 ps of the registers' mean.
set leaf_nets {}
foreach pin $register_pins {
  set net [[sta::sta_to_db_pin $pin] getNet]
  dict lappend leaf_nets $net $pin
}
set far 0
foreach pin $register_pins {
  set slew [get_property $pin slew_max]
  if {$slew <= 150} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  dict for {net pins} $leaf_nets {
    if {$net eq [$iterm getNet]} continue
    lassign [[driver_iterm $net] getAvgXY] found x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $micron}]
    if {$distance > 20} continue
    set offset [expr {[mean_arrival $pins] + [tap_wire_delay $distance] - $register_arrival}]
    if {abs($offset) > 10} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    puts [format "eco: %s at %.1f ps of clock slew finds no leaf within 20 um" [get_full_name $pin] $slew]
    continue
  }
  set from [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  incr far
  puts [format "eco: %s at %.1f ps of clock slew from %s to %s, %.1f um away, %+.1f ps from the registers' mean expected" \
    [get_full_name $pin] $slew $from [$best getName] $best_distance $best_offset]
}
puts "eco: $far far flops moved"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set buffer [[driver_iterm [[$inst findITerm clk] getNet]] getInst]
  set tap [[$buffer findITerm A] getNet]
  set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  set stage [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - $input_arrival}]
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set best $tap
  set best_offset [expr {abs($input_arrival + $stage - $register_arrival)}]
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {double(abs($x - $buffer_x) + abs($y - $buffer_y)) / $micron}]
      if {$distance > 100} continue
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      set offset [expr {abs($arrival + [tap_wire_delay $distance] + $stage - $register_arrival)}]
      if {$offset < $best_offset} {
        set best $net
        set best_offset $offset
      }
    }
  }
  if {$best ne $tap} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
  puts [format "eco: [$inst getName] on [$best getName], %.1f ps from the registers' mean expected" $best_offset]
}

# routing as in the routing stage
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
remove_fillers
global_route -start_incremental

# slew, capacitance and fanout on the resizer's own estimate
read_constraints constraints/fdg_top.func.sdc
repair_design -slew_margin 10

# hold in shift, then setup and hold in func
# Flat timing across the tile boundary read hold up to 10 ps worse at FF than
# the top alone on the tile's view, so hold is repaired 10 ps past zero.
read_constraints constraints/fdg_top.shift.sdc
report_hold "shift before"
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
pad_hold_endpoints
report_hold "shift repaired"

read_constraints constraints/fdg_top.func.sdc
report_setup "func before"
report_hold "func before"
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
pad_hold_endpoints
report_setup "func repaired"
report_hold "func repaired"

# slew on the extracted wires
# Seven nets at the west edge, between scan ports and their buffers across the
# tile array, came out of an earlier ECO up to 25 ps over the cells' 320 ps
# slew limit, since repair_design does not see them on its own estimate of
# these wires. Each two-pin wire that the repairs above left untouched, and
# so still has its extracted parasitics, gets a buffer halfway if its slew is
# over 300 ps. The nets that the repairs changed have only the resizer's
# estimate now and are left out.
read_constraints constraints/fdg_top.func.sdc
puts "eco: [split_slow_wires 300 BUFx4_ASAP7_75t_L [touched_nets $masters $pins_before]] wires split"

legalize_changed $masters
destroy_touched_wires $masters $pins_before
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/7_eco_congestion.rpt
# Every signal net is routed again in detail along the global routes. With the
# old wires of the untouched nets kept, the router stopped twice in its second
# pass on a spine flop's scan input (DRT-1231): this session's pin access no
# longer offered the point at which the pin's old wire met it, and the error
# ends the process.
destroy_all_wires
detailed_route -output_drc $::env(REPORT_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db build/fdg_top/7_eco_failed.odb
  error "detailed routing left $violations violations, see $::env(REPORT_DIR)/7_eco_drc.rpt"
}

# fill and supplies as in routing
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_legal_placement
global_connect
check_supply
write_db build/fdg_top/7_eco.odb
write_def build/fdg_top/7_eco.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} build/fdg_top/7_eco.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/fdg_top/7_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner build/fdg_top/7_eco.spef
}
report_setup "func routed"
report_hold "func routed"
report_check_types -max_slew -max_capacitance -violators
report_stage 7_eco
unset_timing_derate
report_hierarchy_skew 7_eco_clock [tile_insertion $::env(TILE_LIB_SS)]
