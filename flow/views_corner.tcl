source flow/open.tcl
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "views_corner.tcl writes one corner a session, not $corner" }
regexp {sg13g2_stdcell_(\w+)\.lib$} $kit(cells,$corner) -> corner_name

# PARASITICS
# The set-up's rules are the kit's nominal ones. Capacitance is scaled by the factors that sign-off applies to them
# at the slow and fast corners, so the views carry the parasitics that the block was judged with.
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(rcx_rules)
adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
set spef $views/${top}_$corner_name.spef
write_spef $spef
if {[catch { exec grep -c {^\*D_NET} $spef } nets] || $nets == 0} {
  error "extraction wrote no routed net to $spef"
}
read_spef $spef

# CONSTRAINTS
# The ports get no driving cell and no load, because the integrating level times its own drivers and loads, and
# write_timing_model would count both into the model's arcs. It counts the load twice, in the arrival at an output
# and again through the output's table over load (tap_data[0] read 21 ps late into 15 fF at the slow corner, run r12).
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# TIMING MODEL
set lib_file $views/${top}_$corner_name.lib
write_timing_model -library_name ${top}_$corner_name -cell_name $top $lib_file

# The model writes the supply ports as signal inputs and its area as the sum of its cells, fill included, without
# the closing semicolon. The supplies become pg_pin groups, as in the kit's SRAM views, and the area is the die's.
# The comment names the generator.
set handle [open $lib_file r]
set lib [read $handle]
close $handle
regexp {nom_voltage *: *([0-9.]+);} $lib -> voltage
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]
set edits [regsub {\n( *)area : [^\n]*} $lib "\n\\1area : [format %.4f $area] ;" lib]
incr edits [regsub {\n( *)nom_voltage[^\n]*} $lib "&\n\n\\1voltage_map (VDD, $voltage);\n\\1voltage_map (VSS, 0.0);" lib]
incr edits [regsub {\n( *)pin\("VDD"\) \{\n *direction : input;\n *capacitance : [0-9.]+;\n} $lib \
  "\n\\1pg_pin(\"VDD\") \{\n\\1  voltage_name : VDD;\n\\1  pg_type : primary_power;\n" lib]
incr edits [regsub {\n( *)pin\("VSS"\) \{\n *direction : input;\n *capacitance : [0-9.]+;\n} $lib \
  "\n\\1pg_pin(\"VSS\") \{\n\\1  voltage_name : VSS;\n\\1  pg_type : primary_ground;\n" lib]
incr edits [regsub {comment *: "";} $lib "comment : \"written by flow/views_corner.tcl from [file tail $::env(IN_ODB)]\";" lib]
if {$edits != 5} { error "$lib_file is not laid out as expected: $edits of 5 edits made" }
set handle [open $lib_file w]
puts -nonewline $handle $lib
close $handle
puts "views: $corner_name written as ${top}_$corner_name.lib and ${top}_$corner_name.spef ($nets nets)"
