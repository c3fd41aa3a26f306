source flow/open.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ROUTING LAYERS
# Metal2 and Metal3 are derated most, because crowding them slows detailed routing far more than it gains here.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error when overflow remains.
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

# ANTENNAS
repair_antennas $cells(antenna) -iterations 5 -ratio_margin 10
check_placement -verbose
check_supplies
write_db $out/5_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3
report_corners global_route
report_clocks global_route
