source flow/open.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# The ECO runs alone after routing, so it takes eight threads, as detailed routing does.
set_thread_count 8
set started [clock seconds]
proc step_done {step} {
  puts "eco: $step done at [expr {[clock seconds] - $::started}] s"
}

# PARASITICS AS SIGN-OFF READS THEM
# The routed database was extracted by flow/eco_extract.tcl in a session of its own: extraction in this session
# would turn the router's patches into wires that detailed routing then refuses (DRT-1010, seen on run r10).
source flow/eco_parasitics.tcl

# The placement of every instance before the edits, so that the nets of new, resized and moved cells are known.
proc snapshot {} {
  set result {}
  foreach inst [$::block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend nets [$net getName] }
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $result
}

proc changed_nets {before} {
  set nets {}
  set seen {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set now {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend now [$net getName] }
    }
    if {![dict exists $before $name]} {
      lappend nets {*}$now
      continue
    }
    lassign [dict get $before $name] master location orient old
    if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation] || $orient ne [$inst getOrient]
        || $old ne $now} {
      lappend nets {*}$now {*}$old
    }
  }
  dict for {name entry} $before {
    if {![dict exists $seen $name]} { lappend nets {*}[lindex $entry 3] }
  }
  return [lsort -unique $nets]
}

read_extracted eco_before
report_corners eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_done "extraction"

# EDITS
# Fill comes out so that buffers and larger cells find room, and goes back in after legalization. The global
# route is reopened so that the nets of edited cells get new guides.
remove_fillers
global_route -start_incremental
set before [snapshot]

repair_all 0.02 0.03
detailed_placement
step_done "repair"

# The wires of every net whose pins changed or moved are removed, so that routing connects them again.
set changed [changed_nets $before]
set destroyed 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [llength $changed] nets changed, $destroyed routed wires removed"
global_route -end_incremental -congestion_report_file $out/congestion_eco.rpt
step_done "global route"

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net whose wires stayed: the stock ECO flow
# has met it. Then the wires of every signal net are removed and the whole block is routed again on the kept
# global route, which costs a full detailed route.
proc eco_detailed_route {} {
  global out block
  if {![catch {detailed_route -output_drc $out/eco_drc.rpt -verbose 1} message]} return
  puts "eco: detailed routing stopped ($message); every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
}

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
eco_detailed_route
step_done "detailed route"

# ANTENNAS
# repair_antennas judges a net on its global route, so a net that only its detailed route puts over a ratio can be
# left with no diode: run r10 kept _013951_ at 325 against 200 through two rounds that inserted nothing for it.
# Here every gate on a net that check_antennas still reports gets a diode beside it, and the net is routed again.
proc antenna_nets {report} {
  set nets {}
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line - name]} { lappend nets $name }
  }
  close $handle
  return [lsort -unique $nets]
}

set diode_master [[ord::get_db] findMaster [lindex $cells(antenna) 0]]
set rounds 0
while {[check_antennas -report_file $out/eco_antenna_$rounds.rpt] && $rounds < 2} {
  set nets [antenna_nets $out/eco_antenna_$rounds.rpt]
  if {![llength $nets]} { error "eco: check_antennas reports violations but $out/eco_antenna_$rounds.rpt names no net" }
  global_route -start_incremental
  set before [snapshot]
  set added 0
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
      lassign [$iterm getAvgXY] - x y
      set diode [odb::dbInst_create $block $diode_master "eco_diode_${rounds}_$added"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  global_connect
  detailed_placement
  foreach name [changed_nets $before] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  puts "eco: antenna round $rounds, [llength $nets] nets, $added diodes"
  eco_detailed_route
  incr rounds
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
check_antennas -report_file $out/eco_antenna.rpt
step_done "antenna repair"

# FILL
place_fill
write_db $out/7_eco.odb
write_def $out/7_eco.def
step_done "write"

# REPORTS
# The database is written, so the extraction can change its wires now.
write_extracted eco_after
read_extracted eco_after
report_stage eco
step_done "extraction"

if {$violations} { error "$violations routing violations remain" }
