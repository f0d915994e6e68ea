source flow/lib/setup.tcl
source flow/lib/route.tcl
read_db build/fdg_tile/4_cts.odb
design_settings
set ::clock_tree_built 1
read_constraints constraints/fdg_tile.func.sdc

# global route, M2 to M6 with the clock on M4 and up
# The run stops here on any overflow, since global_route fails on
# congestion without -allow_congestion.
set_global_routing_layer_adjustment M2-M6 0.25
pin_access
global_route -congestion_report_file $::env(REPORT_DIR)/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_global_route

# repair on global route parasitics, in both modes
# Extraction read port hold paths up to 7 ps worse than global route, so
# the hold margin here is 10 ps.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
read_constraints constraints/fdg_tile.shift.sdc
estimate_parasitics -global_routing
repair_timing -hold -hold_margin 10
read_constraints constraints/fdg_tile.func.sdc
detailed_placement
check_legal_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/5_congestion_repair.rpt
estimate_parasitics -global_routing
report_stage 5_global_route_repaired
write_db build/fdg_tile/5_global_route.odb

# ASAP7 has no antenna rules, so there is nothing to repair
check_antennas -report_file $::env(REPORT_DIR)/5_antennas.rpt

# detailed route
route_detail route $::env(REPORT_DIR)/5_route_drc.rpt build/fdg_tile/5_route_failed.odb

# filler in every row gap, of each flavour, since a gap beside an SLVT
# cell takes SLVT filler
fill_rows [filler_masters]

write_db build/fdg_tile/5_route.odb
