# load-hold ECO: slew repair on the rerouted top. The reroute of every
# signal net (flow/fdg_top/load_hold_route.tcl) takes new global routes, and
# some long nets to the west edge then come out over the cells' 320 ps slew
# limit on the extraction. Each input pin over LIMIT (ps) on that extraction
# gets a buffer about halfway along the route from its driver, as the
# standard grade's own ECO splits slow wires (split_slow_wires in
# flow/lib/eco.tcl). The buffers are legalized with every other cell locked,
# and the nets that they touch lose their wires and guides; every other net
# keeps the reroute's wires and guides. flow/fdg_top/load_hold_slew_route.tcl
# routes the result in a session of its own, and no extraction runs here, so
# that the database keeps every wire as the reroute wrote it. OUT names the grade's ECO folder, SDC_DIR its constraints, LIMIT the slew
# (ps) over which a pin's wire is split.
set flow_corners {ss tt ff}
source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
source flow/lib/eco.tcl
source flow/lib/grade.tcl
set out $::env(OUT)
set sdc_dir $::env(SDC_DIR)
set limit $::env(LIMIT)
read_db $out/7_eco_rerouted.odb
top_settings
set ::clock_tree_built 1
foreach corner $flow_corners {
  read_spef -corner $corner $out/7_eco_rerouted.spef
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

read_constraints $sdc_dir/fdg_top.shift.sdc
report_hold "load hold slew start shift"
read_constraints $sdc_dir/fdg_top.func.sdc
report_setup "load hold slew start func"
report_hold "load hold slew start func"
puts "load hold slew start: [slow_pin_count 320] pins over 320 ps, [slow_pin_count $limit] over $limit ps"

remove_fillers
set masters [instance_masters]
set pins_before [net_pins]
set split [split_slow_wires $limit BUFx4_ASAP7_75t_L]
puts "load hold slew: $split wires split"

# The new buffers take names of the load-hold ECO's own, apart from the
# standard grade's slew buffers, which split_slow_wires also names.
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  incr count
  set net [[$inst findITerm Y] getNet]
  puts "load hold slew: [$inst getName] named eco_load_hold_slew_buffer_$count, [$net getName] eco_load_hold_slew_net_$count"
  $inst rename eco_load_hold_slew_buffer_$count
  $net rename eco_load_hold_slew_net_$count
}
legalize_changed $masters
destroy_touched_wires $masters $pins_before
foreach name [touched_nets $masters $pins_before] {
  [$block findNet $name] clearGuides
}
write_db $out/7_eco_slew_repaired.odb
