# Procedures and settings that both rounds of a functional ECO use (eco/eco1.tcl, eco/eco1_round2.tcl).
source flow/open.tcl
source flow/reports.tcl
source flow/dont_touch.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_thread_count 8
set started [clock seconds]

# Names of the ECO's cells, nets, files and messages; each functional ECO has its own, so that a later ECO on this
# one's database adds no name that is already there.
set eco [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco1"}]
proc step_done {step} {
  puts "${::eco}: $step done at [expr {[clock seconds] - $::started}] s"
}

# PARASITICS AS SIGN-OFF READS THEM
source flow/eco_parasitics.tcl

# START CELLS
# snapshot, changed_nets and the antenna report reader below are those of flow/eco.tcl, written out again here
# because release 1.1's flow scripts stay as they are.
# Every instance of the base is recorded with its master, place and nets, and with its placement status and
# dont_touch flag, which the ECO sets while it legalizes and repairs and gives back afterwards.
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

# The base's cells with their placement status and dont_touch flag, and its nets with their dont_touch flag. Round 1
# records them from the base's final database (eco1_start.tsv) and round 2 reads them back.
proc record_start {path} {
  set handle [open $path w]
  foreach inst [$::block getInsts] {
    puts $handle "inst\t[$inst getName]\t[$inst getPlacementStatus]\t[$inst isDoNotTouch]"
  }
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { puts $handle "net\t[$net getName]\t[$net isDoNotTouch]" }
  }
  close $handle
}

proc read_start {path} {
  set ::start_status {}
  set ::start_nets {}
  set handle [open $path r]
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      inst { dict set ::start_status [lindex $fields 1] [lrange $fields 2 3] }
      net { dict set ::start_nets [lindex $fields 1] [lindex $fields 2] }
    }
  }
  close $handle
}

# OBJECTS BY NAME
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "${::eco}: the patch names instance $name, which the database does not hold" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "${::eco}: the patch names net $name, which the database does not hold" }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "${::eco}: [$inst getName] has no pin $pin" }
  return $iterm
}

# NEW CELLS
# A cell is new when the base's final database does not hold it.
proc new_insts {} {
  set result {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_status [$inst getName]]} { lappend result $inst }
  }
  return $result
}

proc input_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] { incr count [$iterm isInputSignal] }
  return $count
}

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] ox oy
  expr {abs($x - $ox) + abs($y - $oy)}
}

proc lock_start_cells {} {
  dict for {name entry} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL" && [lindex $entry 0] ni {FIRM LOCKED COVER}} { $inst setPlacementStatus LOCKED }
  }
}

proc release_start_cells {} {
  dict for {name entry} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $entry 0] }
  }
}

# HELD START CELLS AND NETS
# Only the new cells and nets may be sized or buffered: every start cell and net is dont_touch while a repair runs,
# so that the placement of the base stands. With the cells alone held, repair_design stops on start nets whose loads
# it may not rewire (RSZ-3006).
proc hold_start {} {
  dict for {name entry} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
  }
  dict for {name held} $::start_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
}

proc release_start {} {
  dict for {name entry} $::start_status {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch [lindex $entry 1] }
  }
  dict for {name held} $::start_nets {
    set net [$::block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch $held }
  }
}

set_dont_use [get_lib_cells */sg13g2_buf_1]
set_dont_use [get_lib_cells */sg13g2_buf_2]

# ROUTING OF CHANGED NETS
# The wires of every net whose pins changed since the snapshot are removed and routed again; every other wire
# stays. A pin without an access point (DRT-1231) stops the router on a net that kept its wires: the nets named in
# the message lose their wires too and the router runs once more; a second stop fails the stage. Antennas are
# mended by diodes beside the violated pins, and each round routes the changed nets again (at most three rounds).
proc eco1_detailed_route {} {
  global out block
  if {![catch {detailed_route -output_drc $out/${::eco}_drc.rpt -verbose 1} message]} return
  puts "${::eco}: detailed routing stopped: $message"
  if {![string match *1231* $message]} { error $message }
  set nets {}
  foreach word [regexp -all -inline {[^\s,:;']+} $message] {
    set net [$block findNet $word]
    if {$net ne "NULL"} { lappend nets $net }
    set slash [string last / $word]
    if {$slash > 0} {
      set inst [$block findInst [string range $word 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
        }
      }
    }
  }
  if {![llength $nets]} { error "${::eco}: the router's message names no net or pin of the database" }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "${::eco}: wires of [$net getName] removed for the retry"
  }
  global_route -end_incremental
  detailed_route -output_drc $out/${::eco}_drc.rpt -verbose 1
}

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

proc route_changed {before round} {
  global block out cells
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
  puts "${::eco}: round $round, [llength $changed] nets changed, $destroyed routed wires removed"
  global_route -end_incremental -congestion_report_file $out/${::eco}_congestion_$round.rpt
  step_done "round $round global route"
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  eco1_detailed_route
  step_done "round $round detailed route"

  set diode_master [[ord::get_db] findMaster [lindex $cells(antenna) 0]]
  set rounds 0
  while {[check_antennas -report_file $out/${::eco}_antenna_${round}_$rounds.rpt] && $rounds < 3} {
    set pins [antenna_pins $out/${::eco}_antenna_${round}_$rounds.rpt]
    if {![dict size $pins]} { error "${::eco}: check_antennas reports violations but names no violated pin" }
    global_route -start_incremental
    set snapshot [snapshot]
    set diodes 0
    dict for {name net_name} $pins {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [find_iterm $inst [string range $name [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] - x y
      set diode [odb::dbInst_create $block $diode_master "${::eco}_diode_${round}_${rounds}_$diodes"]
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      connect_diode $diode [$iterm getNet]
      incr diodes
    }
    global_connect
    lock_start_cells
    detailed_placement
    release_start_cells
    foreach name [changed_nets $snapshot] {
      set net [$block findNet $name]
      if {$net eq "NULL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "${::eco}: round $round, antenna round $rounds, $diodes diodes"
    eco1_detailed_route
    incr rounds
  }
  step_done "round $round antenna repair"
}

