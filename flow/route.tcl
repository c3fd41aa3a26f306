source flow/open.tcl
source flow/reports.tcl
source flow/dont_touch.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Detailed routing runs alone, so it takes eight threads.
set_thread_count 8
set started [clock seconds]
proc step_done {step} {
  puts "route: $step done at [expr {[clock seconds] - $::started}] s"
}

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route -output_drc $out/route_drc.rpt -verbose 1
step_done "detailed route"

# ANTENNAS
# A net that still breaks a ratio gets a diode and the changed nets are routed again. Rerouting can push another
# net just over its ratio (205 against 200 in run r07), so the repair aims 30% under the limit and may take a
# second and a third round (run r09 kept one net at 325 after two).
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas_free $cells(antenna) -iterations 1 -ratio_margin 30
  detailed_route -output_drc $out/route_drc.rpt -verbose 1
  incr rounds
}
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $out/antenna.rpt
step_done "antenna repair"

# FILL
place_fill
step_done "fill"

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/6_final.odb
write_def $out/6_final.def
step_done "write"

# REPORTS
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $out/6_final.spef
read_spef $out/6_final.spef
step_done "extraction"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
report_corners route
report_clocks route

# SLACK OF EVERY ENDPOINT
source flow/slack_dump.tcl
write_endpoint_slacks route

if {$violations} { error "$violations routing violations remain" }
