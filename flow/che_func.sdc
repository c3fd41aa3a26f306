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
# Scan data moves only while scan_en is high, which this mode holds low, so the chain ends carry no functional path.
set_false_path -from [get_ports {scan_in[*]}]
# The chip reads scan_out only in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
