source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
read_db build/fdg_top/4_cts.odb
top_settings
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints constraints/fdg_top.func.sdc

# Signals route on M2 to M7. Clock nets that drive buffers (the trunk and the
# upper levels of the trees) are kept on M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
# The lower layers keep a quarter of their tracks for pin access. M6 and M7,
# on which the trunk's wide rule takes five tracks a wire in the spine, keep a
# tenth: with a quarter, two global-route cells in the spine beside the first
# tile column overflowed by one and two tracks, while the layers as a whole
# were 11% and 0.3% used.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# global route, stopped on overflow with the congestion kept for a picture
set congestion $::env(REPORT_DIR)/5_route_congestion.rpt
file delete -force $congestion
global_route -allow_congestion -congestion_report_file $congestion -verbose
if {[file exists $congestion] && [file size $congestion] > 0} {
  write_db build/fdg_top/5_1_grt_congested.odb
  error "global route overflows, see $congestion"
}
write_db build/fdg_top/5_1_grt.odb

estimate_parasitics -global_routing
report_stage 5_1_grt

# branches balanced again on global-route parasitics
# The chains' nets climb to M6 like the rest of the upper tree, which makes a
# stage slower than the placement estimate gave. Each branch is set by the
# stage delay that its own chain shows now, in one step.
unset_timing_derate
report_hierarchy_skew 5_1_grt_clock [tile_insertion $::env(TILE_LIB_SS)]
set insertion [tile_insertion $::env(TILE_LIB_SS)]
set tile_target [expr {[mean_arrival [dict get [clock_sinks] tile]] + [tcl::mathop::+ {*}$insertion] / 2}]
global_route -start_incremental
dict for {buffer pins} [clock_branches] {
  set chain [lsort -dictionary [lmap cell [get_cells ${buffer}_delay_*] {get_full_name $cell}]]
  set stage [expr {([get_property [get_pins $buffer/A] arrival_max_rise] - [get_property [get_pins [lindex $chain 0]/A] arrival_max_rise]) \
    / [llength $chain]}]
  set count [expr {round(($tile_target - [mean_arrival $pins]) / $stage)}]
  lassign [[[$block findInst $buffer] findITerm A] getAvgXY] found x y
  change_chain $buffer $count [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]]
  puts [format "clock: %s chain of %d stages at %.1f ps, %+d" $buffer [llength $chain] $stage $count]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_hierarchy_skew 5_2_grt_clock $insertion

# repair on global-route parasitics
# The global-route estimate keeps the nets that the edits above marked, which
# stops the resizer (EST-0104), so a placement estimate clears them first.
read_constraints constraints/fdg_top.func.sdc
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 60
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_legal_placement
report_stage 5_2_grt
write_db build/fdg_top/5_2_grt.odb

# detailed route
detailed_route -output_drc $::env(REPORT_DIR)/5_route_drc.rpt -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations router violations"
write_db build/fdg_top/5_3_detailed_route.odb

# fill and supplies, each flavour's filler beside its own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_supply
write_db build/fdg_top/5_route.odb
if {$violations > 0} {
  error "detailed route leaves $violations violations, see $::env(REPORT_DIR)/5_route_drc.rpt"
}

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_route
unset_timing_derate
report_hierarchy_skew 5_route_clock [tile_insertion $::env(TILE_LIB_SS)]
