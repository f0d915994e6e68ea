# load-hold ECO: every signal net of the edited top routed again, as the
# standard grade's own ECO does, then fill and the routed views, which the
# slew repair (flow/fdg_top/load_hold_slew.tcl) takes. Routing only
# the touched nets with every other net held as special wiring left corner
# and end-of-line violations against the held wires, which the router does
# not check there, and releasing the held nets named in them did not
# converge (runs/16). OUT names the grade's ECO folder and SDC_DIR its
# constraints.
set flow_corners {ss tt ff}
source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
source flow/lib/eco.tcl
source flow/lib/grade.tcl
set out $::env(OUT)
set sdc_dir $::env(SDC_DIR)
read_db $out/7_eco_repaired.odb
top_settings
set ::clock_tree_built 1

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
# The global router leaves a net with wires alone, and a database written by
# a routing session keeps that session's guides, so wires and guides go
# first and every net is routed globally anew.
destroy_all_wires
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}
global_route -congestion_report_file $::env(REPORT_DIR)/7_eco_congestion.rpt
route_detail "load hold route" $::env(REPORT_DIR)/7_eco_drc.rpt $out/7_eco_failed.odb

# fill as in routing, each flavour's filler beside its own implant
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
fill_rows $fillers
write_final_views $out/7_eco_rerouted [concat $fillers TAPCELL_ASAP7_75t_L]

read_constraints $sdc_dir/fdg_top.shift.sdc
report_hold "load hold routed shift"
read_constraints $sdc_dir/fdg_top.func.sdc
report_setup "load hold routed func"
report_hold "load hold routed func"
report_check_types -max_slew -max_capacitance -violators
report_stage load_hold_7_eco_rerouted
unset_timing_derate
report_hierarchy_skew load_hold_7_eco_rerouted_clock [tile_insertion $::env(TILE_LIB_SS)]
