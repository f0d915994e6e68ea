source flow/fdg_top/setup.tcl
read_verilog build/fdg_top/1_synth.v
link_design fdg_top
read_constraints constraints/fdg_top.func.sdc

# synthesis buffers
remove_buffers

# scan flops
scan_swap_flops scan_en

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double($micron)}]
set row_height [expr {[$site getHeight] / double($micron)}]

proc snap {value step {mode round}} {
  set count [expr {$value / $step}]
  switch $mode {
    floor { set count [expr {floor($count + 1e-9)}] }
    ceil { set count [expr {ceil($count - 1e-9)}] }
    default { set count [expr {round($count)}] }
  }
  return [expr {round($count * $step * 1000) / 1000.0}]
}

# tile array
set tile_master [[$block findInst u_tile_0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($micron)}]
set tile_height [expr {[$tile_master getHeight] / double($micron)}]
set edge_strip 5.0
set spine 10.0
set channel_limit 10.0
set column_pitch [snap [expr {$tile_width + $channel_limit - 0.1}] $site_width floor]

# The west region is sized for the top's cells and SRAMs at 54% as placed.
# Placement keeps about 85% of the synthesized cell area there: the spine's
# relays and the logic beside the tiles and channel ports leave it (657 um2 in
# runs/11), and its port and repair buffers add back less (159 um2). Sized for
# every synthesized cell and 3,495 planned buffers, the region came to 50.1%.
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($micron * $micron)}]
  if {[$master getName] eq "fakeram_256x64"} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set placed_share 0.85
set west_area [expr {($placed_share * $cell_area + $sram_area) / 0.54}]

set row_b_y [snap $edge_strip $row_height ceil]
set row_a_y [expr {$row_b_y + [snap [expr {$tile_height + $spine}] $row_height]}]
set die_height [snap [expr {$row_a_y + $tile_height + $edge_strip}] $row_height ceil]
set west_width [snap [expr {$west_area / $die_height}] $site_width ceil]
set die_width [snap [expr {$west_width + 7 * $column_pitch + $tile_width + $edge_strip}] $site_width ceil]
puts [format "floorplan: cells %.0f um2, %.0f%% of them expected west, SRAMs %.0f um2, west region %.2f um" \
  $cell_area [expr {100 * $placed_share}] $sram_area $west_width]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

# rows stop one row short of the die edge, so the outer rails and their vias stay inside
set core_x [expr {4 * $site_width}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_x $row_height [expr {$die_width - $core_x}] [expr {$die_height - $row_height}]" \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
top_settings

# tiles: row A north of the spine facing north, row B mirrored facing south
for {set k 0} {$k < 16} {incr k} {
  set x [expr {$west_width + ($k % 8) * $column_pitch}]
  if {$k < 8} {
    place_macro -macro_name u_tile_$k -location "$x $row_a_y" -orientation R0
  } else {
    place_macro -macro_name u_tile_$k -location "$x $row_b_y" -orientation MX
  }
}

# SRAMs: two columns of four with their pins facing a channel for the buffer
# controller, the west column mirrored. The channel holds about five hold
# buffers on each SRAM input besides the controller. The width left over is
# shared by the registers of the CDC FIFO on the west side and those of the
# dispatcher and sequencer on the east side, next to the row chain entries.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
set sram_master [[ord::get_db] findMaster fakeram_256x64]
set sram_width [expr {[$sram_master getWidth] / double($micron)}]
set sram_height [expr {[$sram_master getHeight] / double($micron)}]
set sram_channel 12.0
set west_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" u_cdc_fifo.*]]
set east_flops [llength [get_cells -quiet -filter "ref_name =~ SDF*" {u_dispatcher.* u_sequencer.*}]]
set spare [expr {$west_width - 2 * $sram_width - $sram_channel}]
set west_column [snap [expr {$spare * ($west_flops + 1) / ($west_flops + $east_flops + 2.0)}] $site_width]
set east_column [snap [expr {$west_column + $sram_width + $sram_channel}] $site_width]
puts [format "floorplan: SRAM columns at %.3f and %.3f um, %d CDC FIFO and %d dispatcher and sequencer registers" \
  $west_column $east_column $west_flops $east_flops]
set sram_gap [expr {($die_height - 2 * $edge_strip - 4 * $sram_height) / 4.0}]
for {set index 0} {$index < [llength $srams]} {incr index} {
  set name [lindex $srams $index]
  set y [snap [expr {$edge_strip + $sram_gap / 2 + ($index % 4) * ($sram_height + $sram_gap)}] $row_height]
  if {$index < 4} {
    place_macro -macro_name $name -location "$west_column $y" -orientation MY
  } else {
    place_macro -macro_name $name -location "$east_column $y" -orientation R0
  }
}

# standard-cell rows and taps
cut_rows -halo_width_x 1 -halo_width_y 1
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

source flow/fdg_top/pdn.tcl

# channel pins straight above or below the tile pin that drives them
# The M5 straps reach to 0.247 um from the north and south edges, so a pin
# of the usual 0.4 um length beside a strap touched it, which shorted six
# channel ports to the supplies. The pins are 0.2 um long.
foreach port [get_ports {ch_delay[*] ch_valid[*]}] {
  set bterm [$block findBTerm [get_name $port]]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] isBlock]} {
      set box [$iterm getBBox]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  if {[$box yMin] > $row_a_y * $micron} {
    place_pin -pin_name [get_name $port] -layer M5 -location "$x $die_height" -pin_size {0.024 0.2} \
      -force_to_die_boundary
  } else {
    place_pin -pin_name [get_name $port] -layer M5 -location "$x 0" -pin_size {0.024 0.2} \
      -force_to_die_boundary
  }
}

# core_clk enters at the spine, which carries its trunk
set spine_center [expr {($row_b_y + $tile_height + $row_a_y) / 2.0}]
place_pin -pin_name core_clk -layer M4 -location "0 $spine_center" -pin_size {0.4 0.024} -force_to_die_boundary

# west edge bands: scan nets by the tile edge they reach, the packet port
# north of the spine by the CDC FIFO, the other controls south of it
set north_scan {}
set spine_scan {scan_en}
set south_scan {}
set other_scan {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set bterm [$block findBTerm [get_name $port]]
  set net [$bterm getNet]
  set band other_scan
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        set y [expr {[[$iterm getBBox] yMin] / double($micron)}]
        if {$y > $row_a_y + $tile_height / 2} {
          set band north_scan
        } elseif {$y < $row_b_y + $tile_height / 2} {
          set band south_scan
        } else {
          set band spine_scan
        }
      }
    }
  }
  lappend $band [get_name $port]
}
set band_height 30.0
set packet {pkt_valid pkt_data[*] pkt_ready fabric_clk fabric_rst_n}
set controls [concat {strobe status_ready status_underrun status_error core_rst_n} $other_scan]
proc west_band {low high} {
  return [format "left:%.2f-%.2f" $low $high]
}
set_io_pin_constraint -pin_names $north_scan -region [west_band [expr {$die_height - $band_height}] $die_height]
set_io_pin_constraint -pin_names $spine_scan \
  -region [west_band [expr {$spine_center - $band_height}] [expr {$spine_center + $band_height}]]
set_io_pin_constraint -pin_names $south_scan -region [west_band 0 $band_height]
set_io_pin_constraint -pin_names [get_ports $packet] \
  -region [west_band [expr {$spine_center + $band_height}] [expr {$die_height - $band_height}]]
set_io_pin_constraint -pin_names [get_ports $controls] \
  -region [west_band $band_height [expr {$spine_center - $band_height}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

check_macros
check_pins
check_supply
report_channels
report_design_area
write_db build/fdg_top/2_floorplan.odb
