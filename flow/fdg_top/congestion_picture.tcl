# global routing of the clock tree stage's database as the routing stage sets
# it up, drawn as the router's congestion over the cells and macros
read_db $::env(DATABASE)
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -allow_congestion

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
# The GUI warns (GUI-0066) that the map has no data when it is switched on;
# it is filled from the global routes before the image is drawn.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -width 3000 $::env(IMAGE)
