# load-hold ECO: the top's routed DEF, filled, with its views. OUT names the
# grade's ECO folder and SDC_DIR its constraints.
set flow_corners {ss tt ff}
source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
source flow/lib/eco.tcl
source flow/lib/grade.tcl
set out $::env(OUT)
set sdc_dir $::env(SDC_DIR)
read_routed_def $out/7_eco_routed.def
top_settings
set ::clock_tree_built 1

# fill as in routing, each flavour's filler beside its own implant
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
check_legal_placement
global_connect
check_supply
write_final_views $out/7_eco [concat $fillers TAPCELL_ASAP7_75t_L]

read_constraints $sdc_dir/fdg_top.shift.sdc
report_hold "load hold routed shift"
read_constraints $sdc_dir/fdg_top.func.sdc
report_setup "load hold routed func"
report_hold "load hold routed func"
report_check_types -max_slew -max_capacitance -violators
report_stage load_hold_7_eco
unset_timing_derate
report_hierarchy_skew load_hold_7_eco_clock [tile_insertion $::env(TILE_LIB_SS)]
