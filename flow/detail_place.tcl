source flow/open.tcl
source flow/stage_margins.tcl
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# ELECTRICAL REPAIR
# The cells allow 2.5 ns of slew, and a gate driven that slowly cannot meet an SRAM pin's 0.6 ns, so repair works
# to 1.0 ns everywhere. This stays in the flow; the constraints keep the Liberty limits.
set_max_transition 1.0 [current_design]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

source flow/sram_pins.tcl
puts "place: [buffer_sram_pins 20.0] buffers at SRAM pins"

# buffer_ports and repair_design pass over nets under case analysis, though scan_en and test_mode switch between
# modes and scan_en reaches every flop, so their case analysis is lifted while the nets are buffered.
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_buffer -net_name ${port}_buffered
}
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# TIMING REPAIR
repair_setup $stage_margin(place)
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

check_supplies
write_db $out/5_dpl.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
