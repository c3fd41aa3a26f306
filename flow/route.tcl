source flow/open.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -output_drc $out/route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"

# FILL
# Plain fill only, because the decap cells break Metal1 spacing (M1.b) in the kit's deck.
filler_placement $cells(fill)
check_placement -verbose
check_supplies

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def

# REPORTS
check_antennas -report_file $out/antenna.rpt
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $out/6_final.spef
read_spef $out/6_final.spef
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_corners route
report_clocks route
if {$violations} { error "$violations routing violations remain" }
