# CLOCKS
create_clock -name clk -period 8.51 [get_ports clk]
create_clock -name clk_sample -period 32.55 [get_ports clk_sample]

# MODE
# Functional operation holds both test inputs low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/che_common.sdc

# AXI PERIOD
# The slave's registers load only in core cycles that end on an AXI edge (the registered s_axi_aclken), which a
# testbench assertion holds, so the AXI ports are timed over the two-cycle AXI period with hold at the launch edge.
set_multicycle_path 2 -setup -from $axi_inputs
set_multicycle_path 1 -hold -from $axi_inputs
# The AXI outputs change only on AXI edges as well, for the same reason.
set_multicycle_path 2 -setup -to $axi_outputs
set_multicycle_path 1 -hold -to $axi_outputs

# SCAN PORTS
# Scan data moves only while scan_en is high, which this mode holds low, so no functional path starts at scan_in.
# The ports still get budgets, from the clock of their chain as in shift, so that every port is constrained in
# every mode and the flow's hold repair, run with the test inputs free, sees the chain ends at this period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 4.0 $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max 4.0 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$sample_clock -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$sample_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sample_clock -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$sample_clock -min 0.0 [get_ports {scan_out[7]}]
