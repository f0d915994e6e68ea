# procs of the fast grade's timing ECO on a routed database (both levels);
# sourced after flow/lib/eco.tcl; brings the routing stages' procs with it
source [file join [file dirname [info script]] route.tcl]

# Setup endpoints under a slack (ps) at one corner, sorted into classes by
# startpoint and endpoint with bit indices folded, worst class first. Prints
# one line a class and returns {endpoints worst}.
proc report_setup_classes {label corner slack_max {limit 25}} {
  set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max -sort_by_slack]
  set classes {}
  foreach end $ends {
    set from [regsub -all {\[[0-9]+\]} [get_full_name [get_property $end startpoint]] {[*]}]
    set to [regsub -all {\[[0-9]+\]} [get_full_name [get_property $end endpoint]] {[*]}]
    set slack [get_property $end slack]
    set key "$from -> $to"
    if {[dict exists $classes $key]} {
      lassign [dict get $classes $key] count worst
      dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set classes $key [list 1 $slack]
    }
  }
  set rows {}
  dict for {key value} $classes {
    lappend rows [list [lindex $value 1] [lindex $value 0] $key]
  }
  set shown 0
  foreach row [lsort -real -index 0 $rows] {
    lassign $row worst count key
    if {[incr shown] > $limit} break
    puts [format "%s class %s: %d endpoints, worst %.1f ps, %s" $label $corner $count $worst $key]
  }
  set worst [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "none"}]
  puts "$label setup $corner: [llength $ends] endpoints under $slack_max ps in [dict size $classes] classes, worst $worst"
  return [list [llength $ends] $worst]
}

# The SLVT twin of a master, or "" where the kit has none or it is one
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# Registers that start or end a setup path under slack_max (ps) at the corner
# swap to their SLVT twins, same footprint and pins, so no wire changes. The
# resizer may not pick scan flops (the flow's list of cells it may not use),
# so they are swapped here. Clock gates and every cell on a clock net are
# clock tree cells and stay. Returns the count swapped.
proc swap_registers_to_slvt {corner slack_max} {
  set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max]
  set swapped 0
  set seen {}
  foreach end $ends {
    foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [$inst getMaster]
      if {![string match {SDF*} [$master getName]] && ![string match {DFF*} [$master getName]]} continue
      set twin [slvt_twin [$master getName]]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "grade eco: $swapped registers swapped to SLVT on paths under $slack_max ps at $corner"
  return $swapped
}

# Cells of the data path of each setup endpoint under slack_max (ps) at the
# corner swap to their SLVT twins, skipping macros, registers (see above),
# clock tree cells and the hold delay cells, whose delay is their purpose.
# Returns the count swapped.
proc swap_paths_to_slvt {corner slack_max} {
  set ends [find_timing_paths -path_delay max -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $slack_max]
  set swapped 0
  set seen {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set inst [[sta::sta_to_db_pin $pin] getInst]
      set name [$inst getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set master [$inst getMaster]
      set master_name [$master getName]
      if {[$master isBlock] || [$master isSequential]} continue
      if {[string match {ICG*} $master_name] || [string match {HB*} $master_name]} continue
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} continue
      set twin [slvt_twin $master_name]
      if {$twin eq ""} continue
      $inst swapMaster $twin
      incr swapped
    }
  }
  puts "grade eco: $swapped path cells swapped to SLVT on paths under $slack_max ps at $corner"
  return $swapped
}

# cells of each flavour, for the record
proc report_flavours {label} {
  set lvt 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match {FILLER*} $name] || [string match {DECAP*} $name] || [string match {TAPCELL*} $name]} continue
    if {[string match {*_ASAP7_75t_SL} $name]} {
      incr slvt
    } elseif {[string match {*_ASAP7_75t_L} $name]} {
      incr lvt
    }
  }
  puts [format "%s: %d LVT and %d SLVT cells, %.1f%% SLVT" $label $lvt $slvt [expr {100.0 * $slvt / max(1, $lvt + $slvt)}]]
}

# Routing of the touched nets alone. Every other signal net, the clock nets
# among them, becomes special for the session, with its wiring copied as
# special wires, so that the router takes it as fixed and neither moves it
# nor reaches its pins again; its own wire is detached meanwhile and put back
# after. Returns the count of nets held.
proc hold_wires {touched} {
  set block [ord::get_db_block]
  set keep {}
  foreach name $touched {
    dict set keep $name 1
  }
  set ::held_wires {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set box [$via getBBox]
          odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend ::held_wires $net $swire $wire
  }
  return [expr {[llength $::held_wires] / 3}]
}

proc release_wires {} {
  foreach {net swire wire} $::held_wires {
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
  set ::held_wires {}
}

# The repaired database with the touched nets unrouted, as a database and a
# DEF, and the DEF with every other signal net held, from which a session of
# its own routes the touched nets (flow/lib/held_route.tcl). Detailed routing
# in this session, with the held nets made special, stopped in its writing
# of pin access points (a crash in dbITerm::setAccessPoint), which a session
# read from DEF has none of.
proc write_held_views {masters pins_before prefix} {
  legalize_new $masters
  set touched [new_wire_nets $masters $pins_before]
  foreach name $touched {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set handle [open $prefix.touched w]
  puts $handle [join $touched \n]
  close $handle
  write_db $prefix.odb
  write_def $prefix.def
  puts "grade eco: [hold_wires $touched] nets held, [llength $touched] touched"
  write_def ${prefix}_held.def
}

# a master swapped for its twin of another flavour, same footprint and pins
proc is_twin {old_name new_name} {
  set pattern {_ASAP7_75t_S?L$}
  expr {[regsub $pattern $old_name {} old_base] && [regsub $pattern $new_name {} new_base] && $old_base eq $new_base}
}

# Legalizes with every cell locked that is unchanged or only swapped for its
# twin, so that new and resized cells alone move, each with a site clear on
# either side for the router.
proc legalize_new {masters} {
  set locked {}
  set new {}
  set counts {added 0 resized 0 twins 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      dict incr counts added
      lappend new $name
      continue
    }
    set old [dict get $masters $name]
    set master [[$inst getMaster] getName]
    if {$old ne $master && ![is_twin $old $master]} {
      dict incr counts resized
      continue
    }
    if {$old ne $master} {
      dict incr counts twins
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "grade eco: [dict get $counts added] cells added, [dict get $counts resized] resized,\
    [dict get $counts twins] swapped for their twins"
  if {[llength $new]} {
    set_placement_padding -instances [get_cells $new] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_legal_placement
}

# nets whose pins changed, that reach a new or resized cell, or that lost
# their wires; a twin swap keeps its wires. The resizer undoes the moves that
# it tries and rejects, but not the wires that they took.
proc new_wire_nets {masters pins_before} {
  set touched {}
  dict for {name names} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      lappend touched $name
    }
  }
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend touched [$net getName]
      incr unrouted
    }
  }
  puts "grade eco: $unrouted nets without wires"
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name]} {
      set old [dict get $masters $name]
      set master [[$inst getMaster] getName]
      if {$old eq $master || [is_twin $old $master]} continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched [$net getName]
      }
    }
  }
  return [lsort -unique $touched]
}

# The routed DEF of an ECO, read into a session of its own. The supply rules
# are stored in a database, not in DEF, so they are set again as the power
# grid stage sets them.
proc read_routed_def {def} {
  read_def $def
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
}
