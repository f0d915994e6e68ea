source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
read_db build/fdg_top/3_place.odb
top_settings
read_constraints constraints/fdg_top.func.sdc
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The top's long clock wires route on M6 and M7, so the estimates take M6.
set_wire_rc -clock -layer M6

# The SRAMs come off the register tree, since the builder would give them a
# macro tree of their own there, clocked well before the registers. They get
# a branch of their own below.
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

# the top's own registers by the data that they serve
# A relay drives the sequencer and reset inputs of one tile pair, through
# inverters and buffers only, and sits in the spine under the pair's clock
# pin, so it takes a branch from that pair's tap. The registers of the west
# region get a tree of their own, and the dispatcher's registers that the
# placer spread into the spine and the first channels one from the nearest tap.
# An earlier split by position alone put 524 of these into the relays' trees.
set relay_column {}
for {set column 0} {$column < 8} {incr column} {
  foreach tile [list u_tile_$column u_tile_[expr {$column + 8}]] {
    foreach iterm [[$block findInst $tile] getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match seq_* $pin] && $pin ne "core_rst_n"} continue
      set net [$iterm getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || [[$driver getMaster] isSequential]} break
        set inputs [lmap candidate [$driver getITerms] {expr {[$candidate isInputSignal] ? $candidate : [continue]}}]
        if {[llength $inputs] != 1} {
          set driver ""
          break
        }
        set net [[lindex $inputs 0] getNet]
      }
      if {$driver ne "" && [[$driver getMaster] isSequential]} {
        dict set relay_column [$driver getName] $column
      }
    }
  }
}

set west_edge [[[$block findInst u_tile_0] getBBox] xMin]
set branch_pins {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] eq "core_clk_root_buffer"} continue
  if {[dict exists $relay_column [$inst getName]]} {
    set branch relay_[dict get $relay_column [$inst getName]]
  } elseif {[lindex [$inst getLocation] 0] < $west_edge} {
    set branch registers
  } else {
    set x [expr {[lindex [$inst getLocation] 0] / double($micron)}]
    set column 0
    for {set candidate 1} {$candidate < 8} {incr candidate} {
      if {abs([lindex $tap_x $candidate] - $x) < abs([lindex $tap_x $column] - $x)} {
        set column $candidate
      }
    }
    set branch spine_$column
  }
  dict lappend branch_pins $branch $iterm
}

# The west region's branches take their clock at the first column's tap too,
# rather than at the root, so that their path holds the same trunk stages and
# wire as the tiles' and follows them across the corners. From the root they
# needed a chain of 20 stages, which came out 25 ps early at FF.
set tree_nets {}
foreach branch [lsort -dictionary [dict keys $branch_pins]] {
  if {[regexp {_(\d+)$} $branch -> column]} {
    set net [trunk_buffer $branch [lindex $tap_x $column] [$block findNet core_clk_tap_$column] BUFx4_ASAP7_75t_L]
  } else {
    set net [trunk_buffer $branch [lindex $tap_x 0] [$block findNet core_clk_tap_0]]
  }
  foreach iterm [dict get $branch_pins $branch] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
  puts "clock: branch $branch of [llength [dict get $branch_pins $branch]] pins"
}

# SRAM branch
# The SRAM clock pins face each other across the channel between the two SRAM
# columns, a pair at each of four heights. A buffer in the channel beside each
# pair drives both pins, and the pair buffers hang on a binary tree up the
# channel's middle, so that every pin sees the same wire. The builder's own
# tree over these pins left 49 ps between them.
set sram_rows {}
set channel_x 0.0
foreach inst $srams {
  lassign [iterm_center [$inst findITerm clk]] x y
  dict lappend sram_rows $y [$inst findITerm clk]
  set channel_x [expr {$channel_x + $x / double([llength $srams])}]
}
set inputs {}
foreach y [lsort -integer [dict keys $sram_rows]] {
  lappend inputs [list $y [placed_buffer srams_row_[llength $inputs] $channel_x $y [dict get $sram_rows $y]]]
}
set level 0
while {[llength $inputs] > 1} {
  set parents {}
  foreach {first second} $inputs {
    set y [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set loads [list [lindex $first 1] [lindex $second 1]]
    lappend parents [list $y [placed_buffer srams_${level}_[llength $parents] $channel_x $y $loads]]
  }
  set inputs $parents
  incr level
}
[lindex $inputs 0 1] connect [trunk_buffer srams [lindex $tap_x 0] [$block findNet core_clk_tap_0]]
dict set branch_pins srams [lmap inst $srams {$inst findITerm clk}]
puts "clock: branch srams of [llength $srams] pins, [llength [get_cells core_clk_srams_*_buffer]] buffers in the channel"
puts "clock: trunk of [llength [get_cells core_clk_*_buffer]] buffers"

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

# trees below the branches and for the fabric clock
# The list keeps the builder off the trunk.
clock_tree_synthesis -clk_nets [concat $tree_nets fabric_clk] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branches balanced to the tiles
# The tile's flops are clocked at its pin's arrival plus the insertion that its
# view gives, so each branch of the top's flops and the SRAM branch is
# lengthened by a buffer chain until they reach the same time at the slow
# corner. Derates are off for the comparison.
unset_timing_derate
set insertion [tile_insertion $::env(TILE_LIB_SS)]
set tile_target [expr {[mean_arrival [dict get [clock_sinks] tile]] + [tcl::mathop::+ {*}$insertion] / 2}]
set register_pins [dict get [clock_sinks] register]
set register_arrival [mean_arrival $register_pins]
puts [format "clock: tile pins plus insertion %.1f ps, top registers %.1f ps before balancing" $tile_target $register_arrival]
if {$tile_target - $register_arrival > 600} {
  error "the tile view gives [lindex $insertion 1] ps of insertion, which is no built tree"
}

# The builder hangs a register that its clustering left alone on a buffer of
# an upper level, some 30 ps before its neighbours, and can leave one far from
# its leaf buffer: a dispatcher register 23 um from its leaf took a global
# route round the crowded spine and 815 ps of clock slew. Each such register
# moves to the nearest leaf buffer of its tree.
set leaves {}
set moved_pins {}
foreach tree_net [$block getNets] {
  if {[$tree_net getSigType] ne "CLOCK" || ![regexp {core_clk_\w+$} [$tree_net getName] root_net] || $root_net ni $tree_nets} continue
  set buffers 0
  set registers {}
  foreach iterm [$tree_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set output [[$iterm getInst] getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
      incr buffers
    } elseif {[[[$iterm getInst] getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {$buffers && [llength $registers]} {
    lappend moved_pins {*}$registers
  } elseif {!$buffers && [llength $registers]} {
    dict lappend leaves $root_net $tree_net
    lassign [iterm_center [driver_iterm $tree_net]] leaf_x leaf_y
    foreach iterm $registers {
      lassign [iterm_center $iterm] x y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > 15 * $micron} {
        lappend moved_pins $iterm
      }
    }
  }
}
foreach iterm $moved_pins {
  set net [$iterm getNet]
  regexp {core_clk_\w+$} [$net getName] root_net
  if {![dict exists $leaves $root_net]} continue
  lassign [iterm_center $iterm] x y
  set best ""
  foreach leaf [dict get $leaves $root_net] {
    lassign [iterm_center [driver_iterm $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq $net} continue
  $iterm disconnect
  $iterm connect $best
  puts [format "clock: %s from %s to %s, %.1f um away" [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double($micron)}]]
}
estimate_parasitics -placement

# Legalizing one chain moves its neighbours, so the branches are balanced
# in rounds until none changes.
set branches {}
foreach branch [lsort -dictionary [dict keys $branch_pins]] {
  lappend branches core_clk_${branch}_buffer [lmap iterm [dict get $branch_pins $branch] {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
}
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  foreach {buffer pins} $branches {
    incr changed [balance_branch $buffer $pins $tile_target]
  }
  if {!$changed} break
}
foreach {buffer pins} $branches {
  trim_branch $buffer $pins $tile_target
}
detailed_placement
estimate_parasitics -placement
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
