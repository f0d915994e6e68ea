source flow/fdg_top/setup.tcl
source flow/fdg_top/clock.tcl
read_db build/fdg_top/5_route.odb
top_settings
set ::clock_tree_built 1
read_constraints constraints/fdg_top.func.sdc

# views of the routed top
write_db build/fdg_top/6_final.odb
write_def build/fdg_top/6_final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL TAPCELL_ASAP7_75t_L} build/fdg_top/6_final.v
write_sdc build/fdg_top/6_final.sdc

# extracted timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/fdg_top/6_final.spef
# The extraction is not the timer's until it is read back; without this the
# stage's report timed every wire as ideal.
foreach corner $flow_corners {
  read_spef -corner $corner build/fdg_top/6_final.spef
}
report_stage 6_final
unset_timing_derate
report_hierarchy_skew 6_final_clock [tile_insertion $::env(TILE_LIB_SS)]
