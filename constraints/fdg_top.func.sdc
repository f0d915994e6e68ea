# clocks
create_clock -name core_clk -period 888.8 [get_ports core_clk]
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 35 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fabric_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM model has a typical view only, so its delays take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan shift is off in the functional mode.
set_case_analysis 0 [get_ports scan_en]

# port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# core_clk interface
set core_inputs [get_ports strobe]
set core_outputs [get_ports {ch_delay[*] ch_valid[*] status_*}]
set_input_delay {*}[at_mean_arrival core_clk] -max 400 $core_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 320 $core_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_outputs

# fabric_clk interface
set fabric_inputs [get_ports {pkt_valid pkt_data[*]}]
set fabric_outputs [get_ports pkt_ready]
set_input_delay {*}[at_mean_arrival fabric_clk] -max 680 $fabric_inputs
set_input_delay {*}[at_mean_arrival fabric_clk] -min 0 $fabric_inputs
set_output_delay {*}[at_mean_arrival fabric_clk] -max 680 $fabric_outputs
set_output_delay {*}[at_mean_arrival fabric_clk] -min 0 $fabric_outputs

# scan interface, chains 224 and 225 on fabric_clk and all others on core_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 230} {incr chain} {
  if {$chain != 224 && $chain != 225} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports $core_scan_in]
set_output_delay {*}[at_mean_arrival core_clk] 0 [get_ports $core_scan_out]
set_input_delay {*}[at_mean_arrival fabric_clk] 0 [get_ports {scan_in[224] scan_in[225]}]
set_output_delay {*}[at_mean_arrival fabric_clk] 0 [get_ports {scan_out[224] scan_out[225]}]
# Scan data means nothing while scan_en is low, so scan_in keeps its hold check here and is timed for setup in the shift mode.
set_false_path -setup -from [get_ports scan_in[*]]
# Scan data means nothing while scan_en is low, so scan_out keeps its hold check here and is timed for setup in the shift mode.
set_false_path -setup -to [get_ports scan_out[*]]

# clock domain crossings
# The clocks are asynchronous and every crossing ends in a synchroniser or in the
# CDC FIFO read behind one, so setup is bounded to one core_clk period without tree latency.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Pointer and acknowledge crossings into the fabric side are bounded to one core_clk period, the launching one,
# so that a Gray-coded read pointer settles before its next change is launched and at most one bit is in flight.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# asynchronous resets
# A zero input delay gives each reset pin an arrival, and the bounds below replace its clock relation.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
# core_rst_n is asynchronous and enters a synchroniser, so it is bounded to one core_clk period.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports core_rst_n]
# An asynchronous reset pin has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports core_rst_n]
# fabric_rst_n is asynchronous and enters a synchroniser, so it is bounded to one fabric_clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports fabric_rst_n]
# An asynchronous reset pin has no hold relation to the clock that samples it.
set_false_path -hold -from [get_ports fabric_rst_n]
