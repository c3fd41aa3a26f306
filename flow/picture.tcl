source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
# A cell belongs to the unit that its name starts with, or that the name of the net it drives starts with. Most cells
# have neither (ABC's gates, flops named after a net between units, and the buffers that the flow adds). Each of
# those takes the unit that most of its neighbours on signal nets belong to, in waves out from the named cells. The
# long-code generator is drawn with the array that holds it, since hardly any of its cells keep its name, and the
# reset synchronizers are too small to show and join their neighbours.
proc unit_of {name} {
  if {![string match u_rst_* $name] && [regexp {^u_(\w+)\.} $name -> module]} { return che_$module }
  return ""
}
foreach inst [$block getInsts] {
  set named [unit_of [$inst getName]]
  if {$named ne ""} { set unit([$inst getId]) $named }
}
foreach net [$block getNets] {
  set named [unit_of [$net getName]]
  set driver [$net getFirstOutput]
  if {$named ne "" && $driver ne "NULL" && ![info exists unit([[$driver getInst] getId])]} {
    set unit([[$driver getInst] getId]) $named
  }
}
set groups {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  lappend groups [lsort -unique [lmap iterm [$net getITerms] { [$iterm getInst] getId }]]
}
set waves 0
while {1} {
  array unset votes
  foreach group $groups {
    set known {}
    foreach member $group {
      if {[info exists unit($member)]} { lappend known $unit($member) }
    }
    if {![llength $known]} { continue }
    foreach member $group {
      if {[info exists unit($member)]} { continue }
      foreach neighbour $known { incr votes($member,$neighbour) }
    }
  }
  if {![array size votes]} { break }
  array unset best
  foreach key [lsort [array names votes]] {
    lassign [split $key ,] member neighbour
    if {![info exists best($member)] || $votes($key) > [lindex $best($member) 1]} {
      set best($member) [list $neighbour $votes($key)]
    }
  }
  foreach member [array names best] { set unit($member) [lindex $best($member) 0] }
  incr waves
}

# BOXES
# One line per instance: unit, then its box in um.
set handle [open $::env(OUT_BOXES) w]
set die [$block getDieArea]
puts $handle "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
set unassigned 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[info exists unit([$inst getId])]} {
    set kind $unit([$inst getId])
  } else {
    set kind other
    incr unassigned
  }
  set box [$inst getBBox]
  puts $handle "$kind [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}
close $handle
puts "picture: [llength [$block getInsts]] instances, units assigned in $waves waves, $unassigned left without a unit"
