source flow/open.tcl
source flow/stage_margins.tcl
source flow/reports.tcl
read_constraints $::env(SDC_FILE)

# CLOCK TRUNK
source flow/clock_trunk.tcl
detailed_placement

# CLOCK TREE
# The trunk builds clk down to taps of at most eight registers each, so the tree builder only makes clk_sample's
# tree. Liberty's fanout limit of 8 binds there too, so clusters hold at most 8 sinks. sg13g2_buf_16 is kept for
# the trunk's lines. The nets keep the default rule, because a non-default rule stops timing repair after the tree
# (ODB-0445).
clock_tree_synthesis -clk_nets [join $leaf_nets] -buf_list [lsearch -all -inline -not -exact $cells(cts_buffers) sg13g2_buf_16] \
  -root_buf sg13g2_buf_8 -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 250 -apply_ndr none -repair_clock_nets

# PROPAGATED CLOCKS
# The port delays count from the mean clock arrival at the registers, which exists only now, so the constraints
# are read again with the tree marked as built.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_max_transition 1.0 [current_design]
detailed_placement
estimate_parasitics -placement
report_clocks cts_unbalanced

# BALANCING
# Each tap is brought to within 0.3 ns below the latest, which leaves room for a pad buffer that is slower than
# reckoned. A second pass adds to the taps that are still short.
puts "cts: [pad_tree pad 0.14 0.3] pad buffers"
detailed_placement
estimate_parasitics -placement
puts "cts: [pad_tree trim 0.14 0.35] more pad buffers"
detailed_placement
estimate_parasitics -placement
report_corners cts_built
report_clocks cts_built

# TIMING REPAIR
# As in placement, the case analysis on the test inputs is lifted while repair_design runs, or the scan enable
# tree, moved aside by the clock buffers, keeps its slow edges. Hold is repaired with the test inputs free
# (flow/open.tcl), so that the scan paths of shift are repaired too.
repair_all $stage_margin(cts) 0.05

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
write_db $out/5_cts.odb

# REPORTS
estimate_parasitics -placement
report_stage cts
