source flow/open.tcl
read_constraints $::env(SDC_FILE)
check_constraints [expr {$::env(MODE) ne "func"}]
puts "check_mode: $::env(MODE) constraints on [file tail $::env(IN_ODB)] are complete"
