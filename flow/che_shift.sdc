# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name clk_sample -period 40.0 [get_ports clk_sample]

# MODE
# Scan shift holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets off while the chains shift, so the reset pins, which test_mode takes past the
# reset synchronizers to every flop, carry no edge in this mode. Recovery and removal are timed in func, where the
# resets reach the flops only through the synchronizers.
set_case_analysis 1 [get_ports {rst_n rst_sample_n}]

source flow/che_common.sdc

# SCAN PORTS
# chains 0 to 6
set_input_delay {*}$core_clock -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_clock -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# chain 7
set_input_delay {*}$sample_clock -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sample_clock -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[7]}]

# FUNCTIONAL PORTS
# In shift every flop loads its scan input, so no functional input is captured.
set_false_path -from [concat $sample_inputs $axi_inputs [get_ports {s_axi_aclken tap_ready}]]
# The chip does not read the functional outputs while the chains shift.
set_false_path -to [concat $axi_outputs [get_ports {tap_valid tap_last tap_data[*]}]]
