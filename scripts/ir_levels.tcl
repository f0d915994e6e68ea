proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "ir-levels: FAIL, $message"
  exit 1
}

set platform_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set liberty_dir [setting LIBERTY_DIR build/liberty]
set work [setting WORK_DIR build/checks/ir_levels]
set power_dir [setting POWER_DIR build/checks/idle_power]
set load_case [setting LOAD_CASE workload]
set tile_budget [setting TILE_BUDGET_PCT 1.0]
set top_budget [setting TOP_BUDGET_PCT 2.0]
set total_budget [setting TOTAL_BUDGET_PCT 3.0]
file mkdir $work

# supply of the typical corner, at which the power runs are made
set library [lindex [glob -nocomplain $liberty_dir/asap7sc7p5t_INVBUF_LVT_TT_nldm_2*.lib] 0]
if {$library == ""} {
  fail "no typical Liberty in $liberty_dir"
}
set handle [open $library]
set text [read $handle]
close $handle
if {![regexp {voltage_map *\( *VDD *, *([0-9.]+) *\)} $text -> supply] || ![regexp {nom_voltage *: *([0-9.]+)} $text -> nominal]
    || $supply != $nominal} {
  fail "no single supply voltage in $library"
}

# The kit's Liberty is not read, so that every instance power comes from the power
# run alone. The tile's timing view, which carries no power and has the kit's units,
# sets the command units instead.
proc view_units {} {
  set view [setting TILE_LIB build/fdg_tile/routed/fdg_tile_tt.lib]
  if {![file readable $view]} {
    fail "$view not found"
  }
  read_liberty $view
}

# instance powers of the sustained run, one "name master watts" line each
proc read_powers {file} {
  if {![file readable $file]} {
    fail "$file not found (run scripts/idle_power.sh first)"
  }
  set powers {}
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line name master power
    dict set powers $name [list $master $power]
  }
  close $handle
  if {[dict size $powers] == 0} {
    fail "$file is empty"
  }
  return $powers
}

proc set_powers {powers} {
  set block [ord::get_db_block]
  set total 0.0
  dict for {name entry} $powers {
    lassign $entry master power
    set name [string map {\[ \\\[ \] \\\]} $name]
    if {[$block findInst $name] == "NULL"} {
      fail "instance $name of the power run is not in the database"
    }
    set_pdnsim_inst_power -inst $name -power $power
    set total [expr {$total + $power}]
  }
  return $total
}

# a feed point counts only where it lands on a strap of its own net and layer, a
# bump where its pad overlaps one
proc on_strap {net_name layer_name x y reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != $layer_name} {
        continue
      }
      if {$x + $reach >= [$box xMin] && $x - $reach <= [$box xMax]
          && $y + $reach >= [$box yMin] && $y - $reach <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# worst drop over every instance terminal, in volts
proc analyze {net_name voltage points size reach} {
  global work
  set level [[ord::get_db_block] getName]
  set sources $work/${level}_$net_name.vsrc
  set handle [open $sources w]
  foreach point $points {
    lassign $point layer x y
    if {![on_strap $net_name $layer $x $y $reach]} {
      fail "$level $net_name feed point ($x, $y) is not on a $layer strap of $net_name"
    }
    puts $handle "$x, $y, $size, $voltage"
  }
  close $handle
  set voltages $work/${level}_$net_name.voltages
  file delete $voltages
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltages \
    -error_file $work/${level}_$net_name.errors
  set handle [open $voltages]
  gets $handle
  set worst 0.0
  set terminals 0
  while {[gets $handle line] >= 0} {
    set node_voltage [lindex [split $line ,] end]
    set drop [expr {$voltage > 0 ? $voltage - $node_voltage : $node_voltage}]
    set worst [expr {max($worst, $drop)}]
    incr terminals
  }
  close $handle
  if {$terminals == 0} {
    fail "$level $net_name: no instance terminal in the solution"
  }
  puts "ir-result: $level $net_name [llength $points] $terminals $worst"
  return $worst
}

set level [setting IR_LEVEL ""]

if {$level == "fdg_tile"} {
  read_db [setting TILE_ODB build/fdg_tile/7_eco.odb]
  view_units
  source $platform_dir/setRC.tcl
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set total [set_powers [read_powers $power_dir/${load_case}_fdg_tile.instances]]
  puts "ir-levels: fdg_tile [format %.3f [expr {$total * 1e3}]] mW from $power_dir/${load_case}_fdg_tile.instances"

  # feed points where the top's M7 straps cross the tile's M6 straps, from the
  # project's tile configuration, which both grades include
  set config [setting TILE_CONFIG signoff/fdg_tile.common.toml]
  set handle [open $config]
  set text [read $handle]
  close $handle
  foreach net_name {VDD VSS} voltage [list $supply 0] {
    set start [string first "sources.$net_name = \[" $text]
    set end [string first "\n\]" $text $start]
    if {$start < 0 || $end < 0} {
      fail "no sources.$net_name in $config"
    }
    set points [regexp -all -inline {\["(M[0-9])", *([-0-9.]+), *([-0-9.]+)\]} [string range $text $start $end]]
    set points [lmap {match layer x y} $points {list $layer $x $y}]
    if {[llength $points] == 0} {
      fail "no feed points in sources.$net_name of $config"
    }
    analyze $net_name $voltage $points 0.544 0
  }
  exit 0
}

if {$level == "fdg_top"} {
  read_db [setting TOP_ODB build/load_hold/fdg_top/7_eco.odb]
  view_units
  source $platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, as in the top's flow setup.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_pdnsim_net_voltage -net VDD -voltage $supply

  # the top's cells from the sustained run, each tile at the gate-level tile's own
  # power and each SRAM at the specification's 2 mW
  set tile_power 0.0
  dict for {name entry} [read_powers $power_dir/${load_case}_fdg_tile.instances] {
    set tile_power [expr {$tile_power + [lindex $entry 1]}]
  }
  set sram_power [expr {[setting SRAM_MW 2.0] * 1e-3}]
  set powers [read_powers $power_dir/${load_case}_fdg_top.instances]
  set tiles 0
  set srams 0
  dict for {name entry} $powers {
    switch [lindex $entry 0] {
      fdg_tile {
        dict set powers $name [list fdg_tile $tile_power]
        incr tiles
      }
      fakeram_256x64 {
        dict set powers $name [list fakeram_256x64 $sram_power]
        incr srams
      }
    }
  }
  if {$tiles != 16 || $srams != 8} {
    fail "$tiles tiles and $srams SRAMs in the top's power run, not 16 and 8"
  }
  foreach tile [get_cells -filter "ref_name == fdg_tile" *] {
    if {[lindex [sta::instance_power $tile [sta::cmd_scene]] 3] != 0} {
      fail "the tile view gives [get_full_name $tile] a power of its own"
    }
  }
  set total [set_powers $powers]
  puts "ir-levels: fdg_top [format %.3f [expr {$total * 1e3}]] mW, of which 16 tiles at [format %.3f [expr {$tile_power * 1e3}]] mW and 8 SRAMs at [format %.1f [expr {$sram_power * 1e3}]] mW"

  # The top's share is measured from its M9 supply pins, which the chip's grid
  # feeds along their length: a feed point sits on each pin at every M8 strap
  # pitch. BUMP_PITCH instead feeds a square bump array centred on the die,
  # VDD and VSS alternating, to show how the drop depends on the chip's feed.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set points [dict create VDD {} VSS {}]
  set pitch [setting BUMP_PITCH ""]
  if {$pitch == ""} {
    set size 1.6
    set step [setting PIN_STEP 6.4]
    foreach net_name {VDD VSS} {
      set bterm [$block findBTerm $net_name]
      if {$bterm == "NULL"} {
        fail "the top has no $net_name pin"
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] != "M9"} continue
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set length [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
          for {set along [expr {$step / 2}]} {$along < $length} {set along [expr {$along + $step}]} {
            dict lappend points $net_name [list M9 $x [expr {[$box yMin] / double($dbu) + $along}]]
          }
        }
      }
    }
    puts "ir-levels: fdg_top fed on its M9 pins every $step um"
  } else {
    set size [setting BUMP_SIZE 20.0]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set columns [expr {int(($width - $size) / $pitch) + 1}]
    set rows [expr {int(($height - $size) / $pitch) + 1}]
    set x0 [expr {[$die xMin] / double($dbu) + ($width - ($columns - 1) * $pitch) / 2}]
    set y0 [expr {[$die yMin] / double($dbu) + ($height - ($rows - 1) * $pitch) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set net_name [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        dict lappend points $net_name [list M9 [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
      }
    }
    puts "ir-levels: fdg_top bumps at $pitch um pitch, $size um square, $columns x $rows on the [format %.1f $width] x [format %.1f $height] um die"
  }
  foreach net_name {VDD VSS} voltage [list $supply 0] {
    if {[llength [dict get $points $net_name]] == 0} {
      fail "no $net_name bump on the die"
    }
    analyze $net_name $voltage [dict get $points $net_name] $size [expr {$size / 2}]
  }
  exit 0
}

# each level in its own session, since a database cannot be read twice
puts "ir-levels: supply $supply V from $library"
set drops {}
foreach level {fdg_tile fdg_top} {
  set ::env(IR_LEVEL) $level
  set log $work/$level.log
  set start [clock seconds]
  if {[catch {exec openroad -no_init -no_splash -exit -threads [setting THREADS 3] [info script] > $log 2>@1}]} {
    catch {exec tail -15 $log} tail
    puts $tail
    fail "$level analysis did not run (log $log)"
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[string match "ir-levels:*" $line]} {
      puts $line
    }
  }
  set worst 0.0
  foreach net_name {VDD VSS} {
    if {![regexp -line "^ir-result: $level $net_name (\\d+) (\\d+) (\\S+)$" $text -> points terminals drop]} {
      fail "$level $net_name: no result in $log"
    }
    puts [format "ir-levels: %s %s worst drop %.2f mV (%.3f%%) over %d terminals, %d feed points" \
      $level $net_name [expr {$drop * 1e3}] [expr {100 * $drop / $supply}] $terminals $points]
    set worst [expr {max($worst, $drop)}]
  }
  dict set drops $level [expr {100 * $worst / $supply}]
  puts "ir-levels: $level analysed in [expr {[clock seconds] - $start}] s"
}

set failed 0
foreach {level budget} [list fdg_tile $tile_budget fdg_top $top_budget] {
  set percent [dict get $drops $level]
  set verdict [expr {$percent <= $budget ? "within" : "over"}]
  puts [format "ir-levels: %s %.3f%% of %s V, %s its %.1f%% share" $level $percent $supply $verdict $budget]
  if {$percent > $budget} {
    set failed 1
  }
}
set sum [expr {[dict get $drops fdg_tile] + [dict get $drops fdg_top]}]
puts [format "ir-levels: tile and top together %.3f%%, %s the %.1f%% budget" $sum \
  [expr {$sum <= $total_budget ? "within" : "over"}] $total_budget]
if {$sum > $total_budget} {
  set failed 1
}
if {$failed} {
  fail "drop over budget"
}
puts "ir-levels: PASS"
