source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/route.tcl
read_db build/fdg_tile/5_route.odb
design_settings
set ::clock_tree_built 1
read_constraints constraints/fdg_tile.func.sdc

# database, DEF and netlist first, since extraction drops the router's
# patches; then the extraction, read back at each corner
global_connect
write_final_views build/fdg_tile/6_final [physical_masters]
report_clock_tree 6_final_tree
report_stage 6_final
