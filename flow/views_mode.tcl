source flow/open.tcl
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set mode $::env(MODE)

# PARASITICS
# The port budgets refer to the register nearest the mean clock arrival, which must be picked on the routed
# parasitics of the corners, as at sign-off. Estimated wires put the mean of clk 0.58 ns early at the slow corner
# (run r12) and pick another register.
foreach corner $::env(CORNERS) {
  regexp {sg13g2_stdcell_(\w+)\.lib$} $kit(cells,$corner) -> corner_name
  set spef $views/${top}_$corner_name.spef
  if {![file exists $spef]} { error "$spef is missing: the corner views are written before the constraints" }
  read_spef -corner $corner $spef
}

# CONSTRAINTS
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
write_sdc -no_timestamp $views/${top}_$mode.sdc
set handle [open $views/${top}_$mode.sdc r]
set sdc [read $handle]
close $handle
set references [lsort -unique [lmap {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]*)\}} $sdc] {set pin}]]
puts "views: $mode constraints written as ${top}_$mode.sdc, port budgets from [join $references {, }]"
