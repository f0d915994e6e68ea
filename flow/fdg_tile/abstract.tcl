set corner $::env(CORNER)
set flow_corners [list $corner]
source flow/lib/setup.tcl
read_db build/fdg_tile/3_place.odb
design_settings

# the views leave the port drivers to the top, since write_timing_model
# would count the driving cell of the constraints into every arc
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_constraints constraints/fdg_tile.func.sdc
rename set_driving_cell {}
rename set_driving_cell_skipped set_driving_cell

estimate_parasitics -placement
write_timing_model -library_name fdg_tile_$corner -cell_name fdg_tile build/fdg_tile/fdg_tile_$corner.lib

# The model gives the tile's inputs no slew limit, so a top could drive one
# with any slew unseen (the scan inputs of the far tiles took over 2 ns). Each
# input takes the limit that the kit's cells behind it carry, 320 ps, as the
# kit writes it on their input pins.
set view build/fdg_tile/fdg_tile_$corner.lib
set handle [open $view]
set text [read $handle]
close $handle
if {![regexp {\n\s*time_unit\s*:\s*"1ps";} $text]} {
  error "views: $view is not in ps"
}
if {![regsub -all {\n(\s*)direction : input;} $text "&\n\\1max_transition : 320;" text]} {
  error "views: no input pin in $view"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers build/fdg_tile/fdg_tile.lef
}
