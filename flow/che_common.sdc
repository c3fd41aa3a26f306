# UNCERTAINTY AND DERATES
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# ELECTRICAL
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# PORT REFERENCE
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set sample_clock [at_mean_arrival clk_sample]

# FUNCTIONAL PORT BUDGETS
# samples, west edge
set sample_inputs [get_ports {sample_valid sample_frame sample_data[*]}]
set_input_delay {*}$sample_clock -max 14.6 $sample_inputs
set_input_delay {*}$sample_clock -min 0.0 $sample_inputs

# configuration, south edge
set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*]
  s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid
  s_axi_rdata[*] s_axi_rresp[*] irq}]
set_input_delay {*}$core_clock -max 7.0 [concat $axi_inputs [get_ports s_axi_aclken]]
set_input_delay {*}$core_clock -min 0.0 [concat $axi_inputs [get_ports s_axi_aclken]]
set_output_delay {*}$core_clock -max 7.0 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# taps, east edge
set_input_delay {*}$core_clock -max 3.8 [get_ports tap_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports tap_ready]
set_output_delay {*}$core_clock -max 3.8 [get_ports {tap_valid tap_last tap_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {tap_valid tap_last tap_data[*]}]

# ASYNCHRONOUS RESETS
# rst_n and rst_sample_n are asserted at any time and released through reset synchronizers, so their paths are
# bounded to one core period instead of being timed against a clock.
set_max_delay 8.51 -ignore_clock_latency -from [get_ports {rst_n rst_sample_n}]
# Hold is not checked on an asynchronous reset input; the synchronizers give the release its margin.
set_false_path -hold -from [get_ports {rst_n rst_sample_n}]

# CLOCK CROSSINGS
# clk and clk_sample are asynchronous. Every path between them goes through the crossing FIFO's Gray pointer
# synchronizers, its word storage read under a synchronized pointer, or a reset synchronizer, so each is bounded
# to the shorter period, which keeps the Gray bits and the FIFO words within one capture cycle of each other.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_sample]
# Hold between asynchronous clocks has no meaning; the synchronizers take the metastability.
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_sample]
