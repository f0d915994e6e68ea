# fast grade: the tile's routed DEF, filled, with its views
set flow_corners {ss tt ff}
source flow/lib/setup.tcl
source flow/lib/clock.tcl
source flow/lib/eco.tcl
source flow/lib/grade.tcl
set out build/g1200/fdg_tile
read_routed_def $out/7_eco_routed.def
design_settings
set ::clock_tree_built 1

# fill and decap as in routing
fill_rows [filler_masters]
write_final_views $out/7_eco [concat [filler_masters] TAPCELL_ASAP7_75t_L]

read_constraints constraints/g1200/fdg_tile.shift.sdc
report_hold "g1200 routed shift"
read_constraints constraints/g1200/fdg_tile.func.sdc
report_setup "g1200 routed func"
report_hold "g1200 routed func"
report_setup_classes "g1200 routed" ss 15
report_flavours "g1200 routed"
report_clock_tree g1200_7_eco_tree
report_stage g1200_7_eco
