set flow_corners {ss tt ff}
source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
source flow/lib/eco.tcl
read_db build/fdg_top/7_eco_repaired.odb
top_settings
set ::clock_tree_built 1

# every signal net routed anew, as in the routing stage
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
remove_fillers
global_route -congestion_report_file $::env(REPORT_DIR)/7_eco_congestion.rpt
destroy_all_wires
detailed_route -output_drc $::env(REPORT_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "eco route: $violations violations after detailed routing"
if {$violations > 0} {
  write_db build/fdg_top/7_eco_failed.odb
  error "detailed routing left $violations violations, see $::env(REPORT_DIR)/7_eco_drc.rpt"
}

# fill and supplies as in routing
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_legal_placement
global_connect
check_supply
write_db build/fdg_top/7_eco.odb
write_def build/fdg_top/7_eco.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} build/fdg_top/7_eco.v

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/fdg_top/7_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner build/fdg_top/7_eco.spef
}
read_constraints constraints/fdg_top.shift.sdc
report_hold "shift routed"
read_constraints constraints/fdg_top.func.sdc
report_setup "func routed"
report_hold "func routed"
report_check_types -max_slew -max_capacitance -violators
report_stage 7_eco
unset_timing_derate
report_hierarchy_skew 7_eco_clock [tile_insertion $::env(TILE_LIB_SS)]
