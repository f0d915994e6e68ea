# load-hold ECO: the routed, slew-repaired top's setup swaps, fill and final
# views. OUT names the grade's ECO folder, SDC_DIR its constraints, MARGIN
# the grade's setup margin (ps).
set flow_corners {ss tt ff}
source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
source flow/lib/eco.tcl
source flow/lib/grade.tcl
set out $::env(OUT)
set sdc_dir $::env(SDC_DIR)
read_db $out/7_eco_slew_routed.odb
top_settings
set ::clock_tree_built 1
foreach corner $flow_corners {
  read_spef -corner $corner $out/7_eco_slew_routed.spef
}

# Setup on the routed extraction. Detailed routing of every net along the
# same guides moves paths by several ps, up to some 16 ps at the fast grade
# (runs/17), and no routing follows here, so the data-path cells of
# each path under the grade's setup margin (MARGIN, ps) swap to their SLVT
# twins, same footprint and pins, whose wires stay; then the registers of
# paths still under it, and the paths' cells again. Hold must stay met in
# both modes at every corner, since no hold repair follows either. The swaps
# come before fill, so that each filler stands beside its own implant.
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
