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

set delay_cells 0
define_process_corner -ext_model_index 0 X

# routing as in the routing stage, with the fill taken out for new cells
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
remove_fillers
set masters [instance_masters]
set pins_before [net_pins]
global_route -start_incremental

# SRAM clock taps
# The clock tree stage gives the SRAMs a balanced branch of their own, one
# buffer to each facing pair, on placement estimates. A pair buffer whose
# pins come out of routing more than 10 ps from the registers' mean moves to
# the register tree net that has a sink within 100 um of it whose extracted
# arrival, plus the new input wire and the buffer's own stage as measured,
# lies nearest that mean.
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
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  dict lappend sram_buffers [[driver_iterm [[$inst findITerm clk] getNet]] getInst] [get_pins [$inst getName]/clk]
}
dict for {buffer sram_pins} $sram_buffers {
  set tap [[$buffer findITerm A] getNet]
  set input_arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
  set stage [expr {[mean_arrival $sram_pins] - $input_arrival}]
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  set best $tap
  set best_offset [expr {abs($input_arrival + $stage - $register_arrival)}]
  if {$best_offset > 10} {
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
  }
  if {$best ne $tap} {
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
  }
  puts [format "eco: %s (%d SRAMs) on %s, %.1f ps from the registers' mean expected" [$buffer getName] \
    [llength $sram_pins] [$best getName] $best_offset]
}

# the retapped clock nets routed and extracted, so that every repair below
# times the clock as it will stand
if {[llength [touched_nets $masters $pins_before]] > 0} {
  route_and_extract $masters $pins_before build/fdg_top/7_eco_clock.spef
  report_hierarchy_skew 7_eco_retap_clock [tile_insertion $::env(TILE_LIB_SS)]
} else {
  global_route -end_incremental
}

# One pass of repairs on the extracted database, routed and extracted again.
# Hold is repaired 10 ps past zero in both modes, since flat timing across the
# tile boundary read hold up to 10 ps worse at FF than the top alone on the
# tile's view. Setup is repaired 15 ps past zero, since routing every net
# anew moved the worst setup path by 16 to 37 ps from the repair's estimate
# (a synchronous reset from the west region to the dispatcher's registers in
# the spine).
proc repair_pass {label} {
  set masters [instance_masters]
  set pins_before [net_pins]
  global_route -start_incremental

  # slew on the extracted wires, ahead of the resizer's estimate
  read_constraints constraints/fdg_top.func.sdc
  puts "eco $label: [split_slow_wires 300 BUFx4_ASAP7_75t_L] wires split"
  repair_design -slew_margin 10

  # hold in shift, then setup and hold in func
  read_constraints constraints/fdg_top.shift.sdc
  report_hold "$label shift before"
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  pad_hold_endpoints
  report_hold "$label shift repaired"
  read_constraints constraints/fdg_top.func.sdc
  report_setup "$label func before"
  report_hold "$label func before"
  repair_timing -setup -setup_margin 15 -repair_tns 100
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  pad_hold_endpoints
  report_setup "$label func repaired"
  report_hold "$label func repaired"

  route_and_extract $masters $pins_before build/fdg_top/7_eco_$label.spef
}

# A miss left on the routed extraction, a hold slack under half the margin
# above or a slew over the cells' 320 ps limit, takes another pass, up to
# three in all.
proc misses {label} {
  read_constraints constraints/fdg_top.shift.sdc
  set shift_hold [worst_slack min]
  read_constraints constraints/fdg_top.func.sdc
  set hold [expr {min($shift_hold, [worst_slack min])}]
  set setup [worst_slack max]
  set slow [slow_pin_count 320]
  puts [format "eco %s: setup %.1f ps, hold %.1f ps, %d pins over 320 ps of slew" $label $setup $hold $slow]
  return [expr {$setup < 0 || $hold < 5 || $slow > 0}]
}
foreach pass {first second third} {
  repair_pass $pass
  file rename -force build/fdg_top/7_eco_$pass.spef build/fdg_top/7_eco_repaired.spef
  if {![misses $pass]} break
}
file delete -force build/fdg_top/7_eco_clock.spef

# The database keeps the repairs; the routing stage that follows routes it
# again in a session of its own, since every detailed route after the first in
# one session left the minimum-area patches out (15,087 M2 markers in
# sign-off's routing check, with none reported by the router).
write_db build/fdg_top/7_eco_repaired.odb
