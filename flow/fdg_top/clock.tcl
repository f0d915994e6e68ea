# clock tree procs of the top

# row segments at the spine's height and the fixed cells in them
proc spine_row_setup {y} {
  set block [ord::get_db_block]
  set ::spine_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && [$box yMax] > $y} {
      lappend ::spine_rows $row
    }
  }
  if {![llength $::spine_rows]} {
    error "clock: no row at the spine's height"
  }
  set box [[lindex $::spine_rows 0] getBBox]
  set ::spine_blockers {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend ::spine_blockers [list [$cell xMin] [$cell xMax]]
    }
  }
}

# A trunk buffer goes on the free site nearest to x (um) in the spine row and
# is held there. It drives a new clock net, which is returned.
proc trunk_buffer {name x input {master_name BUFx12f_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set width [$master getWidth]
  set target [expr {round($x * $micron) - $width / 2}]
  set location ""
  foreach row $::spine_rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + round(double($target - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 2000 && $location eq ""} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} continue
        set free 1
        foreach blocker $::spine_blockers {
          if {$candidate < [lindex $blocker 1] && $candidate + $width > [lindex $blocker 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set location [list $candidate [$box yMin] [$row getOrient]]
          break
        }
      }
    }
    if {$location ne ""} break
  }
  if {$location eq ""} {
    error "clock: no free site in the spine for $name"
  }
  lassign $location left bottom orient
  set inst [odb::dbInst_create $block $master core_clk_${name}_buffer]
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::spine_blockers [list $left [expr {$left + $width}]]
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block core_clk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# A buffer centred on (x, y), in database units, drives the given input pins
# on a new clock net and is legalized later. Its input is returned.
proc placed_buffer {name x y loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master core_clk_${name}_buffer]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block core_clk_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return [$inst findITerm A]
}

# A branch is balanced by a chain of buffers ahead of its first buffer, until
# the mean arrival over its pins is within half a stage of the target (ps).
# Each step covers three quarters of the gap at the delay that the last step
# gave, measured after legalization, which spreads the chain and adds some
# 5 ps a stage. A late branch loses buffers from the end of its chain. The
# number of buffers added or removed is returned.
set stage_delay 16.0
proc balance_branch {buffer pins target} {
  set block [ord::get_db_block]
  lassign [[[$block findInst $buffer] findITerm A] getAvgXY] found x y
  set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  set arrival [mean_arrival $pins]
  set changed 0
  while {abs($target - $arrival) > $::stage_delay / 2 && $changed < 40} {
    set count [expr {max(1, round(0.75 * abs($target - $arrival) / $::stage_delay))}]
    set done [change_chain $buffer [expr {$arrival < $target ? $count : -$count}] $location]
    if {!$done} break
    incr changed $done
    detailed_placement
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_arrival $pins]
    if {abs($arrival - $previous) > 1.0} {
      set ::stage_delay [expr {max(4.0, abs($arrival - $previous) / $done)}]
    } else {
      break
    }
  }
  puts [format "clock: %s at %.1f ps against %.1f ps, %d delay buffers changed" $buffer $arrival $target $changed]
  return $changed
}

# A whole stage of a chain moves a branch some 19 ps, so the last two buffers
# of its chain are then sized to bring the mean arrival over its pins nearest
# the target (ps). Each is tried in every size in turn, twice.
set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L}
proc trim_branch {buffer pins target} {
  set block [ord::get_db_block]
  set stages {}
  set input [[$block findInst $buffer] findITerm A]
  while {[llength $stages] < 2} {
    set delay [[driver_iterm [$input getNet]] getInst]
    if {![string match ${buffer}_delay_* [$delay getName]]} break
    lappend stages $delay
    set input [$delay findITerm A]
  }
  foreach pass {0 1} {
    foreach delay $stages {
      set best [$delay getMaster]
      set best_offset [expr {abs([mean_arrival $pins] - $target)}]
      foreach name $::trim_masters {
        $delay swapMaster [[ord::get_db] findMaster $name]
        set offset [expr {abs([mean_arrival $pins] - $target)}]
        if {$offset < $best_offset} {
          set best [$delay getMaster]
          set best_offset $offset
        }
      }
      $delay swapMaster $best
    }
  }
  puts [format "clock: %s trimmed to %.1f ps against %.1f ps, chain ends in %s" $buffer [mean_arrival $pins] $target \
    [join [lmap delay $stages {[$delay getMaster] getName}] " and "]]
}

# Branches of the top's flops and SRAMs by the first buffer of each, walked up
# the tree from every register and SRAM clock pin: {buffer pins ...}
proc clock_branches {} {
  set branches {}
  set sinks [clock_sinks]
  foreach pin [concat [dict get $sinks register] [dict get $sinks sram]] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
      set driver [[driver_iterm $net] getInst]
      if {[regexp {^core_clk_(registers|srams|spine_\d+|relay_\d+)_buffer$} [$driver getName]]} {
        dict lappend branches [$driver getName] $pin
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  return $branches
}

# Adds (count > 0) or removes delay buffers at the end of a branch's chain.
proc change_chain {buffer count location} {
  set block [ord::get_db_block]
  set input [[$block findInst $buffer] findITerm A]
  for {set stage 0} {$stage < abs($count)} {incr stage} {
    if {$count > 0} {
      set chain 0
      while {[$block findInst ${buffer}_delay_$chain] ne "NULL"} {
        incr chain
      }
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$input getNet] getName] -load_pins [get_pins $buffer/A] \
        -buffer_name ${buffer}_delay_$chain -net_name ${buffer}_delay -location $location
      # The new net takes the rule of the net that it splits, which is the
      # trunk's wide rule for the register branch. The chain's nets are a few
      # um long between buffers side by side and route on the default rule.
      [$input getNet] setNonDefaultRule NULL
    } else {
      set net [$input getNet]
      set delay [[driver_iterm $net] getInst]
      if {![string match ${buffer}_delay_* [$delay getName]]} {
        return $stage
      }
      set upstream [[$delay findITerm A] getNet]
      $input disconnect
      $input connect $upstream
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
    }
  }
  return [expr {abs($count)}]
}

# the tile's insertion from its view, earliest and latest rising edge in ps
proc tile_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set insertion {}
  foreach kind {min max} {
    set index [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$index < 0 || ![regexp {values\("([-0-9.]+)"\)} [string range $text $index end] -> value]} {
      error "clock: $view gives no ${kind}_clock_tree_path"
    }
    lappend insertion $value
  }
  return $insertion
}

proc arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}

proc mean_arrival {pins} {
  set values [arrivals $pins]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# core_clk sinks by kind: tile, sram and register clock pins
proc clock_sinks {} {
  set sinks {tile {} sram {} register {}}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    switch [[[$pin instance] cell] name] {
      fdg_tile { dict lappend sinks tile $pin }
      fakeram_256x64 { dict lappend sinks sram $pin }
      default { dict lappend sinks register $pin }
    }
  }
  return $sinks
}

proc leaf_nets {pins} {
  set nets {}
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ni $nets} {
      lappend nets $net
    }
  }
  return $nets
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "clock: [$net getName] has no driver"
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spread of clock arrival over the hierarchy at the worst loaded corner: tile
# pins with the insertion of the tile's view added, the top's flops and the
# SRAM clock pins. Printed and written to REPORT_DIR/<stage>.txt.
proc report_hierarchy_skew {stage insertion} {
  lassign $insertion tile_early tile_late
  set sinks [clock_sinks]
  set tile_pins [dict get $sinks tile]
  set sram_pins [dict get $sinks sram]
  set groups [list "tile clock pins" $tile_pins "top registers" [dict get $sinks register] "SRAM clock pins" $sram_pins \
    "fabric_clk registers" [all_registers -clock fabric_clk -clock_pins]]
  set lines {}
  foreach {label pins} $groups {
    set values [lsort -real [arrivals $pins]]
    set range($label) [list [lindex $values 0] [lindex $values end]]
    lappend lines [format "%-22s %5d pins, arrival %6.1f to %6.1f ps, mean %6.1f ps, spread %5.1f ps" $label [llength $values] \
      [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  lassign $range(tile\ clock\ pins) tile_first tile_last
  set tile_middle [expr {($tile_early + $tile_late) / 2}]
  lappend lines [format "tile insertion from its view %.1f to %.1f ps, tile flops from %.1f to %.1f ps" \
    $tile_early $tile_late [expr {$tile_first + $tile_early}] [expr {$tile_last + $tile_late}]]
  set top_first [expr {min($tile_first + $tile_middle, [lindex $range(top\ registers) 0], [lindex $range(SRAM\ clock\ pins) 0])}]
  set top_last [expr {max($tile_last + $tile_middle, [lindex $range(top\ registers) 1], [lindex $range(SRAM\ clock\ pins) 1])}]
  set all_first [expr {min($tile_first + $tile_early, [lindex $range(top\ registers) 0], [lindex $range(SRAM\ clock\ pins) 0])}]
  set all_last [expr {max($tile_last + $tile_late, [lindex $range(top\ registers) 1], [lindex $range(SRAM\ clock\ pins) 1])}]
  lappend lines [format "core_clk spread at the top (tile pins plus mean insertion, registers, SRAMs) %.1f ps" [expr {$top_last - $top_first}]]
  lappend lines [format "core_clk spread across the hierarchy (with the tile's own spread) %.1f ps" [expr {$all_last - $all_first}]]
  set slew 0.0
  set slew_pin ""
  foreach pin [all_registers -clock_pins] {
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }
  lappend lines [format "clock pin slew at most %.1f ps (%s)" $slew $slew_pin]
  set handle [open [file join $::env(REPORT_DIR) $stage.txt] w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}
