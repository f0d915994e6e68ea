# procs of an ECO on a routed database

proc report_hold {label} {
  foreach corner $::flow_corners {
    set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    set worst [get_property [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack] 0] slack]
    puts "$label hold $corner: worst $worst, [llength $paths] endpoints below 0"
  }
}

proc report_setup {label} {
  foreach corner $::flow_corners {
    set paths [find_timing_paths -path_delay max -scenes $corner -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    set worst [get_property [lindex [find_timing_paths -path_delay max -scenes $corner -sort_by_slack] 0] slack]
    puts "$label setup $corner: worst $worst, [llength $paths] endpoints below 0"
  }
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc instance_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# repair_timing -hold can stop with endpoints still short (RSZ-0064), so
# each of those gets a delay cell ahead of its pin
proc pad_hold_endpoints {} {
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    incr ::delay_cells
    insert_buffer -buffer_cell HB2xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name eco_hold_delay_$::delay_cells -net_name eco_hold_net_$::delay_cells
    puts "delay cell before $pin"
  }
}

# legalize with every unchanged cell locked, so that only new and resized
# cells move. With padding (the default), the new cells keep a site clear on
# each side, which leaves the router room to reach the pins of the cells
# beside them.
proc legalize_changed {masters {padding 1}} {
  set locked {}
  set added 0
  set resized 0
  set new {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      incr added
      lappend new $name
      continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: $added cells added, $resized resized"
  if {$padding && [llength $new]} {
    set_placement_padding -instances [get_cells $new] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal_placement
}

# names of the nets whose pins changed, or that reach a new or resized cell
proc touched_nets {masters pins_before} {
  set touched {}
  dict for {name names} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      lappend touched $name
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  return [lsort -unique $touched]
}

# wires of every touched net
proc destroy_touched_wires {masters pins_before} {
  set touched [touched_nets $masters $pins_before]
  foreach name $touched {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $touched] nets rerouted"
}

# A point along a route from (x0 y0) to (x1 y1), in database units, as two
# legs in either order, where a buffer halves the wire: of the points every
# um along both routes that lie outside every macro (with a margin of 2 um)
# and inside the core, the one nearest half the length. macros holds the
# macros' boxes {xMin yMin xMax yMax}. Returns {x y} or "".
proc wire_split_point {x0 y0 x1 y1 macros} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set margin [expr {2 * $micron}]
  set core [$block getCoreArea]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best ""
  foreach corner [list [list $x1 $y0] [list $x0 $y1]] {
    lassign $corner xc yc
    for {set s 0} {$s <= $length} {incr s $micron} {
      set first [expr {abs($xc - $x0) + abs($yc - $y0)}]
      if {$s <= $first} {
        set t [expr {$first == 0 ? 0.0 : double($s) / $first}]
        set x [expr {round($x0 + ($xc - $x0) * $t)}]
        set y [expr {round($y0 + ($yc - $y0) * $t)}]
      } else {
        set second [expr {$length - $first}]
        set t [expr {double($s - $first) / $second}]
        set x [expr {round($xc + ($x1 - $xc) * $t)}]
        set y [expr {round($yc + ($y1 - $yc) * $t)}]
      }
      if {$x < [$core xMin] + $margin || $x > [$core xMax] - $margin
          || $y < [$core yMin] + $margin || $y > [$core yMax] - $margin} continue
      set free 1
      foreach box $macros {
        lassign $box left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
          set free 0
          break
        }
      }
      if {!$free} continue
      set offset [expr {abs($s - $length / 2.0)}]
      if {$best eq "" || $offset < $best_offset} {
        set best [list $x $y]
        set best_offset $offset
      }
    }
  }
  return $best
}

# Loads over the slew limit (ps) on the parasitics that are read get a buffer
# about halfway along the route from their driver to their mean position,
# which then drives only them. repair_design works on its own estimate of a
# wire, which for the scan nets that cross the tile array to the west edge
# came out below what extraction gives, so these are split on the extracted
# slew. Clock nets are left to the clock tree. Returns the count.
proc split_slow_wires {limit buffer_cell} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set slow {}
  foreach pin [get_pins -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      puts [format "eco: %s at %.1f ps is on clock net %s, left to the clock tree" [get_full_name $pin] $slew [$net getName]]
      continue
    }
    dict lappend slow [$net getName] [list $pin $iterm $slew]
  }
  set count 0
  dict for {name loads} $slow {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        lassign [$iterm getAvgXY] found x0 y0
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver $bterm
          lassign [$bterm getFirstPinLocation] found x0 y0
        }
      }
    }
    if {$driver eq ""} {
      puts "eco: $name has no driver, left as it is"
      continue
    }
    set x1 0
    set y1 0
    set pins {}
    foreach load $loads {
      lassign $load pin iterm slew
      lassign [$iterm getAvgXY] found x y
      set x1 [expr {$x1 + $x / [llength $loads]}]
      set y1 [expr {$y1 + $y / [llength $loads]}]
      lappend pins $pin
    }
    set point [wire_split_point $x0 $y0 [expr {round($x1)}] [expr {round($y1)}] $macros]
    if {$point eq ""} {
      puts "eco: $name has no free point along its route"
      continue
    }
    incr count
    lassign $point x y
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -buffer_name eco_slew_buffer_$count -net_name eco_slew_net_$count \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
    set worst [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]]
    puts [format "eco: %s, %d of %d loads up to %.1f ps, split at %.1f %.1f um" $name [llength $loads] \
      [llength [$net getITerms]] $worst [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  }
  return $count
}

# input pins over the slew limit (ps) on the parasitics that are read
proc slow_pin_count {limit} {
  set count 0
  foreach pin [get_pins -filter "direction == input" *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      incr count
    }
  }
  return $count
}

# worst slack (ps) of a path delay (max or min) over the flow's corners
proc worst_slack {path_delay} {
  set worst ""
  foreach corner $::flow_corners {
    set slack [get_property [lindex [find_timing_paths -path_delay $path_delay -scenes $corner -sort_by_slack] 0] slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the touched nets placed and routed again along new global routes, every
# signal net detailed-routed anew, then extracted and read back at each corner
proc route_and_extract {masters pins_before spef} {
  legalize_changed $masters
  destroy_touched_wires $masters $pins_before
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/[file rootname [file tail $spef]]_congestion.rpt
  # With the old wires of the untouched nets kept, the router stopped twice in
  # its second pass on a spine flop's scan input (DRT-1231): the session's pin
  # access no longer offered the point at which the pin's old wire met it,
  # and the error ends the process.
  destroy_all_wires
  detailed_route -output_drc $::env(REPORT_DIR)/[file rootname [file tail $spef]]_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
  puts "eco route: $violations violations after detailed routing"
  if {$violations > 0} {
    write_db [file rootname $spef]_failed.odb
    error "detailed routing left $violations violations, see $::env(REPORT_DIR)/[file rootname [file tail $spef]]_drc.rpt"
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}

# wires of every signal net, so that detailed routing takes them all anew
# along the global routes
proc destroy_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets removed for detailed routing"
}
