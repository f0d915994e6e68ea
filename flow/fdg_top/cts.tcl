source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
read_db build/fdg_top/3_place.odb
top_settings
read_constraints constraints/fdg_top.func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The top's long clock wires route on M6 and M7, so the estimates take M6.
set_wire_rc -clock -layer M6

# The SRAMs come off the clock before the tree is built, since the builder would
# give them a macro tree of their own, clocked well before the registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# trunk along the spine
# A binary tree over the eight tile columns, with equal wire on every branch.
# Each tap sits in the spine under its column, halfway between the clock pins
# of the tile pair, so both tiles of a pair see the same wire.
set clock_port_net [[$block findBTerm core_clk] getNet]
set tap_x {}
for {set column 0} {$column < 8} {incr column} {
  set box [[[$block findInst u_tile_$column] findITerm core_clk] getBBox]
  lappend tap_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
}
set pair_x [lmap {west east} $tap_x {expr {($west + $east) / 2}}]
set half_x [lmap {west east} $pair_x {expr {($west + $east) / 2}}]
set center_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]
lassign [pin_center [$block findBTerm core_clk]] port_x spine_y
spine_row_setup $spine_y

set root [trunk_buffer root 1.0 $clock_port_net]
set trunk_nets [list $root]
set net $root
for {set stage 1} {$stage < 4} {incr stage} {
  set net [trunk_buffer trunk_$stage [expr {$center_x * $stage / 4}] $net]
  lappend trunk_nets $net
}
set center [trunk_buffer center $center_x $net]
lappend trunk_nets $center
for {set half 0} {$half < 2} {incr half} {
  set x [lindex $half_x $half]
  set repeater [trunk_buffer half_repeater_$half [expr {($center_x + $x) / 2}] $center]
  set half_net($half) [trunk_buffer half_$half $x $repeater]
  lappend trunk_nets $repeater $half_net($half)
}
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_net($pair) [trunk_buffer pair_$pair [lindex $pair_x $pair] $half_net([expr {$pair / 2}])]
  lappend trunk_nets $pair_net($pair)
}
for {set column 0} {$column < 8} {incr column} {
  set tap [trunk_buffer tap_$column [lindex $tap_x $column] $pair_net([expr {$column / 2}])]
  foreach tile [list u_tile_$column u_tile_[expr {$column + 8}]] {
    set iterm [[$block findInst $tile] findITerm core_clk]
    $iterm disconnect
    $iterm connect $tap
  }
}

# register branch beside the root, for the top's own flops
set registers [trunk_buffer registers 1.0 $root]
foreach iterm [$clock_port_net getITerms] {
  if {[[$iterm getInst] getName] ne "core_clk_root_buffer"} {
    $iterm disconnect
    $iterm connect $registers
  }
}

# The relay registers in the spine get a branch from their column's tap, since
# the register tree would reach them across the whole array.
set west_edge [[[$block findInst u_tile_0] getBBox] xMin]
set relay_columns {}
foreach iterm [$registers getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [lindex [$inst getLocation] 0] < $west_edge} continue
  set x [expr {[lindex [$inst getLocation] 0] / double($micron)}]
  set column 0
  for {set candidate 1} {$candidate < 8} {incr candidate} {
    if {abs([lindex $tap_x $candidate] - $x) < abs([lindex $tap_x $column] - $x)} {
      set column $candidate
    }
  }
  if {$column ni $relay_columns} {
    set relay_net($column) [trunk_buffer relay_$column [lindex $tap_x $column] [$block findNet core_clk_tap_$column] BUFx4_ASAP7_75t_L]
    lappend relay_columns $column
  }
  $iterm disconnect
  $iterm connect $relay_net($column)
}
foreach column $relay_columns {
  set relay_pins($column) [get_pins -of_objects [get_nets core_clk_relay_$column] -filter "direction == input"]
}
puts "clock: trunk of [llength [get_cells core_clk_*_buffer]] buffers, [llength [$registers getITerms]] pins on the register branch"

# wide rule on the trunk, whose nets route on M6 and M7
# The deck allows no M6 or M7 width that is an even multiple of the minimum,
# so the trunk is three times as wide. The layers' spacing table asks 72 nm
# beside any wire wider than the minimum, more than twice the minimum spacing
# (64 nm), which left three spacing markers beside the trunk; the rule's
# spacing is taken from the table at the rule's width and a long run.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M6 M7} {
  set rule [$tech findLayer $layer]
  set width [expr {3 * [$rule getWidth]}]
  set spacing [expr {max(2 * [$rule getSpacing], [$rule findV55Spacing $width [expr {1000 * $micron}]])}]
  lappend widths $layer [expr {double($width) / $micron}]
  lappend spacings $layer [expr {double($spacing) / $micron}]
}
puts "clock: trunk rule widths $widths, spacings $spacings"
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees below the register and relay branches and for the fabric clock
# The list keeps the builder off the trunk.
set tree_nets [concat core_clk_registers [lmap column $relay_columns {string cat core_clk_relay_ $column}] fabric_clk]
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register and relay branches balanced to the tiles
# The tile's flops are clocked at its pin's arrival plus the insertion that its
# view gives, so each branch of the top's flops is lengthened by a buffer chain
# until they reach the same time at the slow corner. Derates are off for the
# comparison.
unset_timing_derate
set insertion [tile_insertion $::env(TILE_LIB_SS)]
set tile_target [expr {[mean_arrival [dict get [clock_sinks] tile]] + [tcl::mathop::+ {*}$insertion] / 2}]
set register_pins [dict get [clock_sinks] register]
set register_arrival [mean_arrival $register_pins]
puts [format "clock: tile pins plus insertion %.1f ps, top registers %.1f ps before balancing" $tile_target $register_arrival]
if {$tile_target - $register_arrival > 600} {
  error "the tile view gives [lindex $insertion 1] ps of insertion, which is no built tree"
}
# Each SRAM clock pin gets a buffer of its own beside it. The pin takes
# 25 fF, more than a whole leaf of flops, so the buffer is a BUFx8.
set index 0
foreach inst $srams {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] core_clk_sram_${index}_buffer]
  lassign [iterm_center [$inst findITerm clk]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block core_clk_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  incr index
}

# legalized before the taps are chosen, since the pin lies inside the
# SRAM's keep-out and the buffer would move after the choice
detailed_placement

# The buffer's input taps the register tree where the SRAM pin then arrives
# closest to the registers' mean. The nearest leaf level alone left two SRAMs
# at the ends of the columns 40 um from any leaf and 30 ps late, so the
# inputs of the leaf buffers and of the buffers above them that have a pin
# within 80 um are each tried.
set leaf_drivers [lmap net [leaf_nets $register_pins] {[driver_iterm $net] getInst}]
set tap_nets {}
foreach driver $leaf_drivers {
  set input_net [[$driver findITerm A] getNet]
  lappend tap_nets $input_net
  set parent [[driver_iterm $input_net] getInst]
  if {[string match BUF* [[$parent getMaster] getName]]} {
    lappend tap_nets [[$parent findITerm A] getNet]
  }
}
set tap_nets [lsort -unique $tap_nets]
set reach [expr {80 * $micron}]
set index 0
foreach inst $srams {
  set buffer [$block findInst core_clk_sram_${index}_buffer]
  set sram_pin [get_pins [$inst getName]/clk]
  lassign [iterm_center [$inst findITerm clk]] x y
  set best ""
  foreach net $tap_nets {
    set distance ""
    foreach iterm [$net getITerms] {
      lassign [iterm_center $iterm] pin_x pin_y
      set pin_distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance eq "" || $pin_distance < $distance} {
        set distance $pin_distance
      }
    }
    if {$distance > $reach} continue
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set offset [expr {abs([get_property $sram_pin arrival_max_rise] - $register_arrival)}]
    if {$best eq "" || $offset < $best_offset} {
      set best $net
      set best_offset $offset
    }
    [$buffer findITerm A] disconnect
  }
  if {$best eq ""} {
    error "clock: no register tree net within 80 um of [$inst getName]"
  }
  [$buffer findITerm A] connect $best
  puts [format "clock: [$inst getName] on [$best getName], %.1f ps from the registers' mean" $best_offset]
  incr index
}
estimate_parasitics -placement

# Legalizing one chain moves its neighbours, so the branches are balanced
# in rounds until none changes.
set branches [list core_clk_registers_buffer $register_pins]
foreach column $relay_columns {
  lappend branches core_clk_relay_${column}_buffer $relay_pins($column)
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach {buffer pins} $branches {
    incr changed [balance_branch $buffer $pins $tile_target]
  }
  if {!$changed} break
}
report_hierarchy_skew 4_cts_clock $insertion

detailed_placement
check_legal_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints constraints/fdg_top.func.sdc
estimate_parasitics -placement

# repair at both corners
# Hold is repaired 5 ps past the constraints, since flat timing across the tile
# boundary reads a few ps worse than the tile's view. The SRAM inputs need about
# five buffers each, which the channel between the SRAM columns holds.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
report_stage 4_cts_func

# shift mode, read over the functional constraints
read_constraints constraints/fdg_top.shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
report_stage 4_cts_shift

read_constraints constraints/fdg_top.func.sdc
detailed_placement
check_legal_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
detailed_placement
check_legal_placement

global_connect
estimate_parasitics -placement
check_supply
report_stage 4_cts
write_db build/fdg_top/4_cts.odb
