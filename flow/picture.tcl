source flow/open.tcl

# One line per instance: unit, then its box in um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(OUT_BOXES) w]
set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [lindex [split $name .] 0]
  if {[string match {[\\]*} $unit] || ![string match u_* $unit]} { set unit other }
  if {[[$inst getMaster] isBlock]} { set unit sram }
  set box [$inst getBBox]
  puts $handle "$unit [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $handle
