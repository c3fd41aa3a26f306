source flow/open.tcl
source flow/reports.tcl
source flow/dont_touch.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]

# The ECO runs alone after routing, so it takes eight threads, as detailed routing does. It runs in two rounds
# (Makefile, stages eco and eco2): the second reads the first's database, extracted again, so that the cells that
# the first inserted are repaired on their routed wires. ECO_TAG names a round's parasitics, diodes and reports,
# OUT_NAME its database.
set_thread_count 8
set tag $::env(ECO_TAG)
set out_name $::env(OUT_NAME)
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

read_extracted ${tag}_before
report_corners ${tag}_before
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_done "extraction"

# EDITS
# Fill comes out so that buffers and larger cells find room, and goes back in after legalization. The global
# route is reopened so that the nets of edited cells get new guides.
remove_fillers
global_route -start_incremental
set before [snapshot]

# A diode of an earlier round that pushed its net over the fanout limit of 8 comes out: in run r12 the first
# round put a diode beside every gate of six nets, and their buffers then drove 16 pins and up to 297 fF. The
# repair below and the antenna loop then treat those nets again.
set removed 0
foreach inst [$block getInsts] {
  if {![string match eco*_diode_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 9} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco: $removed diodes of an earlier round removed from nets over the fanout limit"

# SIZES FOR ROUTED LOADS
# A buffer that the repair inserts drives a new net with no parasitics until it is routed, so the resizer sizes it
# for its pins alone. In run r12 such sg13g2_buf_1 cells drove 238 to 297 fF of routed wire with 1.4 to 1.8 ns
# slews and set the worst path after both rounds, so the two smallest buffers are barred while the ECO repairs
# slews and setup. Hold buffers keep their own list (repair_hold), since they sit beside their loads.
set_dont_use [get_lib_cells */sg13g2_buf_1]
set_dont_use [get_lib_cells */sg13g2_buf_2]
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
global_route -end_incremental -congestion_report_file $out/congestion_$tag.rpt
step_done "global route"

# DETAILED ROUTE
# The router can stop on a pin without an access point (DRT-1231) on a net whose wires stayed: the stock ECO flow
# has met it. Then the wires of every signal net are removed and the whole block is routed again on the kept
# global route, which costs a full detailed route.
proc eco_detailed_route {} {
  global out block tag
  if {![catch {detailed_route -output_drc $out/${tag}_drc.rpt -verbose 1} message]} return
  puts "eco: detailed routing stopped ($message); every signal net is routed again"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  detailed_route -output_drc $out/${tag}_drc.rpt -verbose 1
}

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
eco_detailed_route
step_done "detailed route"

# ANTENNAS
# repair_antennas judges a net on its global route, so a net that only its detailed route puts over a ratio can be
# left with no diode: run r10 kept _013951_ at 325 against 200 through two rounds that inserted nothing for it.
# Here each gate pin that check_antennas reports as violated gets a diode beside it, and its net is routed again.
# Run r12's first round put a diode beside every gate of each net, which broke the fanout limit on six nets.
proc antenna_pins {report} {
  set pins {}
  set handle [open $report r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net: (\S+)} $line - net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)} $line - pin]} continue
    if {[string match "*(VIOLATED)*" $line]} { dict set pins $pin $net }
  }
  close $handle
  return $pins
}

set diode_master [[ord::get_db] findMaster [lindex $cells(antenna) 0]]
set rounds 0
while {[check_antennas -report_file $out/${tag}_antenna_$rounds.rpt] && $rounds < 2} {
  set pins [antenna_pins $out/${tag}_antenna_$rounds.rpt]
  if {![dict size $pins]} {
    error "eco: check_antennas reports violations but $out/${tag}_antenna_$rounds.rpt names no violated pin"
  }
  global_route -start_incremental
  set before [snapshot]
  set added 0
  dict for {name net_name} $pins {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]] }
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL"} { error "eco: antenna report names $name, which the database does not hold" }
    lassign [$iterm getAvgXY] - x y
    set diode [odb::dbInst_create $block $diode_master "${tag}_diode_${rounds}_$added"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    connect_diode $diode [$iterm getNet]
    incr added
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
  puts "eco: antenna round $rounds, $added violated pins, $added diodes"
  eco_detailed_route
  incr rounds
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations after detailed routing"
check_antennas -report_file $out/${tag}_antenna.rpt
step_done "antenna repair"

# FILL
place_fill
write_db $out/$out_name.odb
write_def $out/$out_name.def
step_done "write"

# REPORTS
# The database is written, so the extraction can change its wires now.
write_extracted ${tag}_after
read_extracted ${tag}_after
report_stage $tag
step_done "extraction"

if {$violations} { error "$violations routing violations remain" }
