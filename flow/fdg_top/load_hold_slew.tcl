# load-hold ECO: slew repair on the rerouted top, then its final views. The
# reroute of every signal net (flow/fdg_top/load_hold_route.tcl) takes new
# global routes, and some long nets to the west edge then come out over the
# cells' 320 ps slew limit on the extraction. Each input pin over LIMIT (ps)
# on that extraction gets a buffer about halfway along the route from its
# driver, as the standard grade's own ECO splits slow wires (split_slow_wires
# in flow/lib/eco.tcl). Only the split nets are routed globally again; every
# other net keeps the reroute's global route (the guides that its database
# holds), and detailed routing then takes every signal net along its guides,
# as the standard grade's ECO does, since a detailed route with the untouched
# nets' wires kept can stop on a pin whose old access point it no longer
# offers (DRT-1231). One detailed route, as in every routing session of the
# flow. OUT names the grade's ECO folder, SDC_DIR its constraints, LIMIT the
# slew (ps) over which a pin's wire is split, MARGIN the grade's setup margin
# (ps).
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
global_route -start_incremental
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
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/7_eco_slew_congestion.rpt
destroy_all_wires
route_detail "load hold slew route" $::env(REPORT_DIR)/7_eco_slew_drc.rpt $out/7_eco_slew_failed.odb

# Setup on the routed extraction. Detailed routing of every net along the
# same guides moves paths by several ps, up to some 16 ps at the fast grade
# (runs/17), and no routing follows here, so the data-path cells of
# each path under the grade's setup margin (MARGIN, ps) swap to their SLVT
# twins, same footprint and pins, whose wires stay; then the registers of
# paths still under it, and the paths' cells again. Hold must stay met in
# both modes at every corner, since no hold repair follows either. The swaps
# come before fill, so that each filler stands beside its own implant.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $out/7_eco_slew_routed.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out/7_eco_slew_routed.spef
}
file delete $out/7_eco_slew_routed.spef
set margin $::env(MARGIN)
read_constraints $sdc_dir/fdg_top.func.sdc
report_setup_classes "load hold slew routed" ss $margin 10
if {[worst_slack max] < $margin} {
  swap_paths_to_slvt ss $margin
  report_setup_classes "load hold slew swapped" ss $margin 10
}
if {[worst_slack max] < $margin} {
  swap_registers_to_slvt ss $margin
  swap_paths_to_slvt ss $margin
  report_setup_classes "load hold slew registers swapped" ss $margin 10
}
foreach mode {shift func} {
  read_constraints $sdc_dir/fdg_top.$mode.sdc
  set hold [worst_slack min]
  puts [format "load hold slew swapped %s: hold %.1f ps" $mode $hold]
  if {$hold < 0} {
    error "load hold slew: the swaps leave hold at $hold ps in $mode"
  }
}
read_constraints $sdc_dir/fdg_top.func.sdc

# fill as in routing, each flavour's filler beside its own implant
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
fill_rows $fillers
write_final_views $out/7_eco [concat $fillers TAPCELL_ASAP7_75t_L]

read_constraints $sdc_dir/fdg_top.shift.sdc
report_hold "load hold slew routed shift"
read_constraints $sdc_dir/fdg_top.func.sdc
report_setup "load hold slew routed func"
report_hold "load hold slew routed func"
puts "load hold slew routed: [slow_pin_count 320] pins over 320 ps"
report_check_types -max_slew -max_capacitance -violators
report_stage load_hold_7_eco
unset_timing_derate
report_hierarchy_skew load_hold_7_eco_clock [tile_insertion $::env(TILE_LIB_SS)]
