# floorplan and scan targets of a placed level, read from its database and
# the flow's settings; every miss is listed and the script exits non-zero
set level $::env(LEVEL)
set database $::env(DATABASE)
if {![file exists $database]} {
  puts "FLOORPLAN FAIL $level: no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}
set passes 0

proc um {value} {
  expr {double($value) / $::dbu}
}

proc judge {ok text} {
  if {$ok} {
    incr ::passes
    puts "pass  $text"
  } else {
    lappend ::misses $text
    puts "MISS  $text"
  }
}

# edge of a port from its pin shape
proc edge_of {bterm} {
  set box [$bterm getBBox]
  if {[$box yMax] >= [$::die yMax]} { return north }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  return inside
}

proc centre_y {bterm} {
  set box [$bterm getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc pin_layer_index {bterm} {
  set highest 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
  return $highest
}

proc is_tap {master} {
  expr {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]}
}

# chain and return pins: each east pin of a tile meets the west pin of its
# east neighbour at the same height, on one net
proc check_pin_alignment {} {
  set master [[ord::get_db] findMaster fdg_tile]
  if {$master eq "NULL"} {
    judge 0 "neighbour pins level and on one net in both rows (no fdg_tile master)"
    return
  }
  set east_pins 0
  foreach mterm [$master getMTerms] {
    if {[regexp {^(chain_out_|credit_in_)} [$mterm getName]]} {
      incr east_pins
    }
  }
  set aligned 0
  set misaligned {}
  for {set k 0} {$k < 16} {incr k} {
    if {$k % 8 == 7} continue
    set west_tile [$::block findInst u_tile_$k]
    set east_tile [$::block findInst u_tile_[expr {$k + 1}]]
    if {$west_tile eq "NULL" || $east_tile eq "NULL"} {
      lappend misaligned "u_tile_$k or u_tile_[expr {$k + 1}] missing"
      continue
    }
    set pairs 0
    set worst 0
    foreach iterm [$west_tile getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![regsub {^chain_out_} $name chain_in_ partner] && ![regsub {^credit_in_} $name credit_out_ partner]} continue
      incr pairs
      set other [$east_tile findITerm $partner]
      if {$other eq "NULL"} {
        lappend misaligned "u_tile_$k/$name has no partner"
        continue
      }
      set here [$iterm getBBox]
      set there [$other getBBox]
      set offset [expr {([$here yMin] + [$here yMax]) - ([$there yMin] + [$there yMax])}]
      set worst [expr {max($worst, abs($offset))}]
      if {$offset != 0 || [$iterm getNet] eq "NULL" || [$iterm getNet] ne [$other getNet]} {
        lappend misaligned "u_tile_$k/$name [format %.3f [um [expr {$offset / 2.0}]]] um"
      } else {
        incr aligned
      }
    }
    if {$pairs != $east_pins} {
      lappend misaligned "u_tile_$k has $pairs of $east_pins east pins"
    }
    puts [format "      u_tile_%d to u_tile_%d: %d pin pairs, largest offset %.3f um" $k [expr {$k + 1}] $pairs [um [expr {$worst / 2.0}]]]
  }
  judge [expr {$aligned == 14 * $east_pins && $aligned > 0 && [llength $misaligned] == 0}] \
    "neighbour pins level and on one net in both rows ($aligned of [expr {14 * $east_pins}] pairs, [llength $misaligned] off, first [lrange $misaligned 0 2])"
}

proc finish {} {
  puts [format "%s: %d passed, %d failed" $::level $::passes [llength $::misses]]
  if {[llength $::misses]} {
    puts "FLOORPLAN FAIL $::level"
    exit 1
  }
  puts "FLOORPLAN PASS $::level"
  exit 0
}

# SECTION=pin_alignment runs the neighbour pin check of the top alone
set section [expr {[info exists ::env(SECTION)] ? $::env(SECTION) : "all"}]
if {$section eq "pin_alignment"} {
  if {$level ne "fdg_top"} {
    puts "FLOORPLAN FAIL $level: the pin alignment is a check of fdg_top"
    exit 1
  }
  puts "pin alignment of the tile rows in $database"
  check_pin_alignment
  finish
} elseif {$section ne "all"} {
  puts "FLOORPLAN FAIL $level: unknown section $section"
  exit 1
}

# routing layers: the level's setting in the flow, and every pin under it
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
set expected [expr {$level eq "fdg_tile" ? "M6" : "M7"}]
set found ""
regexp {set top_routing_layer (M\d)} [read_text flow/lib/setup.tcl] -> found
foreach script [glob flow/$level/*.tcl] {
  regexp {set top_routing_layer (M\d)} [read_text $script] -> found
}
judge [expr {$found eq $expected}] "signal routing up to $expected in the flow's settings (found $found)"
set limit [[[ord::get_db_tech] findLayer $expected] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[pin_layer_index $bterm] > $limit} {
    lappend high [$bterm getName]
  }
}
judge [expr {[llength $high] == 0}] "every pin at or below $expected ([llength $high] above, first [lrange $high 0 2])"

# utilization over the core, taps included as the flow counts them
# The utilization targets size the floorplan for the placed scan netlist.
# On a routed database, which holds fill, the figures are printed and not
# judged, since the clock tree and hold repair add cells after placement.
proc is_fill {master} {
  expr {[$master isFiller] || [regexp {^(FILLER|DECAP)} [$master getName]]}
}
set routed 0
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_fill $master]} {
    set routed 1
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

if {$level eq "fdg_tile"} {
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set text [format "tile utilization %.1f%% against 58%% (within 2 points)" $utilization]
  if {$routed} {
    puts "note  $text, routed database, not judged"
  } else {
    judge [expr {abs($utilization - 58.0) <= 2.0}] $text
  }

  # pin sides
  set rules {
    {^ch_(delay|valid)\[} north
    {^chain_in_} west
    {^credit_out_} west
    {^chain_out_} east
    {^credit_in_} east
    {^(core_clk|core_rst_n|seq_|tile_index|scan_en)} south
    {^scan_(in|out)\[} {north south}
  }
  set wrong {}
  set scan_edges {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set edge [edge_of $bterm]
    foreach {pattern sides} $rules {
      if {[regexp $pattern $name]} {
        if {$edge ni $sides} {
          lappend wrong "$name on $edge"
        }
        if {[string match scan_* $name] && $name ne "scan_en"} {
          dict incr scan_edges $edge
        }
        break
      }
    }
  }
  judge [expr {[llength $wrong] == 0}] "tile pins on their edges ([llength $wrong] wrong, first [lrange $wrong 0 2])"
  judge [expr {[dict size $scan_edges] == 2}] "scan pins split between north and south ($scan_edges)"

  # chain and return pins meet their neighbours at equal heights
  set pairs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {^chain_in_} $name chain_out_ partner] || [regsub {^credit_out_} $name credit_in_ partner]} {
      set other [$block findBTerm $partner]
      if {$other eq "NULL" || [centre_y $bterm] != [centre_y $other]} {
        lappend pairs $name
      }
    }
  }
  judge [expr {[llength $pairs] == 0}] "west and east pins paired at equal heights ([llength $pairs] unpaired, first [lrange $pairs 0 2])"

  # mirrored about the horizontal axis, the pair heights still match
  set height [$die dy]
  set mirrored {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {^chain_in_} $name chain_out_ partner]} {
      set other [$block findBTerm $partner]
      if {$height - [centre_y $bterm] != $height - [centre_y $other]} {
        lappend mirrored $name
      }
    }
  }
  judge [expr {[llength $mirrored] == 0}] "pairs still level with the tile mirrored (MX)"
} else {
  # tiles: row A R0 north of the spine, row B MX, column k%8 from the west
  set orientation {}
  set order {}
  set channels {}
  for {set k 0} {$k < 16} {incr k} {
    set inst [$block findInst u_tile_$k]
    if {$inst eq "NULL"} {
      lappend orientation "u_tile_$k missing"
      continue
    }
    set want [expr {$k < 8 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $want} {
      lappend orientation "u_tile_$k [$inst getOrient]"
    }
    set box($k) [$inst getBBox]
  }
  judge [expr {[llength $orientation] == 0}] "row A R0, row B MX ($orientation)"
  for {set k 0} {$k < 16} {incr k} {
    if {$k % 8 < 7} {
      set next [expr {$k + 1}]
      set width [um [expr {[$box($next) xMin] - [$box($k) xMax]}]]
      lappend channels [format %.2f $width]
      if {$width <= 0 || $width > 10.0} {
        lappend order "u_tile_$k to u_tile_$next $width um"
      }
    }
    if {$k < 8 && [$box($k) xMin] != [$box([expr {$k + 8}]) xMin]} {
      lappend order "u_tile_$k and u_tile_[expr {$k + 8}] not in one column"
    }
    if {$k < 8 && [$box($k) yMin] <= [$box([expr {$k + 8}]) yMax]} {
      lappend order "u_tile_$k not north of u_tile_[expr {$k + 8}]"
    }
  }
  judge [expr {[llength $order] == 0}] "columns west to east, channels at most 10 um ([lsort -unique $channels] um; $order)"

  check_pin_alignment

  # SRAMs: two columns of four west of the tiles, pins facing the channel between them
  set sram_faults {}
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set sram_box [$inst getBBox]
    dict lappend columns [$sram_box xMin] [$inst getOrient]
    if {[$sram_box xMax] > [$box(0) xMin]} {
      lappend sram_faults "[$inst getName] not west of the tiles"
    }
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 2} {
    lappend sram_faults "SRAMs in [llength $xs] columns"
  } else {
    if {[lsort -unique [dict get $columns [lindex $xs 0]]] ne "MY"} {
      lappend sram_faults "west column [dict get $columns [lindex $xs 0]], pins must face east (MY)"
    }
    if {[lsort -unique [dict get $columns [lindex $xs 1]]] ne "R0"} {
      lappend sram_faults "east column [dict get $columns [lindex $xs 1]], pins must face west (R0)"
    }
    foreach x $xs {
      if {[llength [dict get $columns $x]] != 4} {
        lappend sram_faults "column at [um $x] um holds [llength [dict get $columns $x]] SRAMs"
      }
    }
  }
  judge [expr {[llength $sram_faults] == 0}] "SRAMs in two columns of four, pins facing the channel ($sram_faults)"

  # keep-outs: no standard cell within 1 um of a macro
  set crowded 0
  set halo [expr {$dbu}]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
    set cell [$inst getBBox]
    foreach macro $macro_boxes {
      if {[$cell xMax] > [$macro xMin] - $halo && [$cell xMin] < [$macro xMax] + $halo &&
          [$cell yMax] > [$macro yMin] - $halo && [$cell yMin] < [$macro yMax] + $halo} {
        incr crowded
        break
      }
    }
  }
  judge [expr {$crowded == 0}] "1 um keep-out around every macro ($crowded cells inside)"

  # west region at 54%: standard cells and SRAMs west of the tiles
  set west_edge [$box(0) xMin]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fdg_tile" || [is_tap $master] || [is_fill $master]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] + [$cell xMax] >= 2 * $west_edge} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set west_area [expr {[um [expr {$west_edge - [$die xMin]}]] * [um [$die dy]]}]
  set utilization [expr {100.0 * $used / $west_area}]
  set text [format "west region utilization %.1f%% against 54%% (within 4 points)" $utilization]
  if {$routed} {
    puts "note  $text, routed database, not judged"
  } else {
    judge [expr {abs($utilization - 54.0) <= 4.0}] $text
  }

  # ports: channels 0-63 north, 64-127 south, everything else west
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [edge_of $bterm]
    if {[regexp {^ch_(delay|valid)\[(\d+)\]$} $name -> kind bit]} {
      set channel [expr {$kind eq "delay" ? $bit / 17 : $bit}]
      set want [expr {$channel < 64 ? "north" : "south"}]
    } else {
      set want west
    }
    if {$edge ne $want} {
      lappend wrong "$name on $edge"
    }
  }
  judge [expr {[llength $wrong] == 0}] "top ports on their edges ([llength $wrong] wrong, first [lrange $wrong 0 2])"

  # the aspect ratio of the outline
  set aspect [expr {double([$die dx]) / [$die dy]}]
  judge [expr {$aspect >= 2.5 && $aspect <= 3.5}] [format "outline %.1f x %.1f um, aspect %.2f (about 3)" [um [$die dx]] [um [$die dy]] $aspect]
}

# the port that a clock net comes from, through buffers, inverters and gates
proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set input "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
      }
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return unknown
}

# the flop whose scan input a net reaches, through buffers and inverters
proc next_scan_flop {net} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return "NULL"
}

# scan chains: trace each scan_in port through SI and QN to a scan_out port
set chain_faults {}
set chained 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  set length 0
  set clocks {}
  while {$net ne "NULL"} {
    set inst [next_scan_flop $net]
    if {$inst eq "NULL"} break
    incr length
    dict set clocks [clock_root [[$inst findITerm CLK] getNet]] 1
    set net [[$inst findITerm QN] getNet]
    if {$length > 5000} break
  }
  incr chained $length
  lappend lengths $length
  if {[dict size $clocks] > 1} {
    lappend chain_faults "scan_in\[$index\] mixes clocks [dict keys $clocks]"
  }
  if {$length > 600} {
    lappend chain_faults "scan_in\[$index\] has $length flops"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
judge [expr {$plain_flops == 0}] "every flop a scan flop ($plain_flops without scan)"
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
judge [expr {[llength $chain_faults] == 0}] "chains of at most 600 flops (longest $longest; $chain_faults)"
judge [expr {$chained == $scan_flops}] "every scan flop of this level on a chain ($chained of $scan_flops)"

finish
