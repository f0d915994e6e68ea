# hold ECO on the routed tile, a stage of its own: repairs hold in both
# modes on extracted parasitics, legalizes only the new and resized cells,
# reroutes the touched nets and writes 7_eco.*
set flow_corners {ss tt ff}
source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/route.tcl
read_db build/fdg_tile/6_final.odb
design_settings
set ::clock_tree_built 1

# the final stage's extraction (OpenRCX with the kit's one rule set and
# the platform's via resistances), read ahead of the constraints so that the port budgets take their
# reference from the extracted tree
foreach corner $flow_corners {
  read_spef -corner $corner build/fdg_tile/6_final.spef
}

read_constraints constraints/fdg_tile.shift.sdc

# state before the edits
set masters [instance_masters]
set pins_before [net_pins]

# repair_timing -hold can stop with endpoints still short (RSZ-0064), so
# each of those gets a delay cell ahead of its pin (pad_hold_endpoints)
set delay_cells 0

# hold repair in both modes, against the extracted parasitics
remove_fillers
global_route -start_incremental
report_hold "shift before"
repair_timing -hold -hold_margin 5
report_hold "shift repaired"
pad_hold_endpoints
read_constraints constraints/fdg_tile.func.sdc
report_hold "func before"
repair_timing -hold -hold_margin 5
report_hold "func repaired"
pad_hold_endpoints
report_hold "func final"

# legalize with every unchanged cell locked, so that only new and resized
# cells move, without padding; then the wires of every net whose pins
# changed or moved are removed
legalize_changed $masters 0
destroy_touched_wires $masters $pins_before

global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/7_eco_congestion.rpt
route_detail "eco route" $::env(REPORT_DIR)/7_eco_drc.rpt build/fdg_tile/7_eco_failed.odb

# filler as in routing, then the database, DEF, netlist without fill, decap
# and taps, and the extraction read back at each corner
fill_rows [filler_masters]
write_final_views build/fdg_tile/7_eco [physical_masters]
report_hold "func routed"
report_clock_tree 7_eco_tree
report_stage 7_eco
