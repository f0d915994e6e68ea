# load-hold ECO: routing of the slew-repaired top. A global route takes the
# nets that the repair left without wires; every other net keeps the
# reroute's guides, and detailed routing then takes every signal net along its
# guides, as the standard grade's ECO does, since a detailed route with the
# untouched nets' wires kept can stop on a pin whose old access point it no
# longer offers (DRT-1231). The routed database is written before it is
# extracted, since the extraction orders each net's wire anew in the session
# and leaves the router's minimum-area patches out of it (runs/17); the final
# stage (flow/fdg_top/load_hold_slew_final.tcl) reads the extraction from
# SPEF. OUT names the grade's ECO folder.
set flow_corners {ss tt ff}
source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
source flow/lib/eco.tcl
source flow/lib/grade.tcl
set out $::env(OUT)
read_db $out/7_eco_slew_repaired.odb
top_settings
set ::clock_tree_built 1

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
global_route -congestion_report_file $::env(REPORT_DIR)/7_eco_slew_congestion.rpt
destroy_all_wires
route_detail "load hold slew route" $::env(REPORT_DIR)/7_eco_slew_drc.rpt $out/7_eco_slew_failed.odb

write_db $out/7_eco_slew_routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
write_spef $out/7_eco_slew_routed.spef
