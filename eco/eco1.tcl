source flow/open.tcl
source flow/reports.tcl
source flow/dont_touch.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_thread_count 8
set started [clock seconds]
proc step_done {step} {
  puts "eco1: $step done at [expr {[clock seconds] - $::started}] s"
}

# PARASITICS AS SIGN-OFF READS THEM
# The base's final database was extracted in a session of its own (flow/eco_extract.tcl with ECO_TAG eco1).
source flow/eco_parasitics.tcl
read_extracted eco1_before
report_corners eco1_before
step_done "extraction"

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

remove_fillers
set start [snapshot]
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [list [$inst getPlacementStatus] [$inst isDoNotTouch]]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} { dict set start_nets [$net getName] [$net isDoNotTouch] }
}
global_route -start_incremental

# NETLIST PATCH
# eco/cone.py lists the patch: new nets and gates of the cone, the changed registers' new data nets, the new
# flops with the register whose clock branch they join, and the gates of the old cone that nothing else reads.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco1: the patch names instance $name, which the database does not hold" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "eco1: the patch names net $name, which the database does not hold" }
  return $net
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
  return $iterm
}

set new_flops {}
set clock_of {}
set removed 0
set handle [open $out/eco1_patch.tsv r]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    inst - flop {
      lassign $fields kind name master
      set cell [[ord::get_db] findMaster $master]
      if {$cell eq "NULL"} { error "eco1: no master $master" }
      odb::dbInst_create $block $cell $name
      if {$kind eq "flop"} { lappend new_flops $name }
    }
    connect {
      lassign $fields - name pin net
      [find_iterm [find_inst $name] $pin] connect [find_net $net]
    }
    reconnect {
      lassign $fields - name pin net
      set iterm [find_iterm [find_inst $name] $pin]
      $iterm disconnect
      $iterm connect [find_net $net]
    }
    clock {
      lassign $fields - name sibling
      dict set clock_of $name $sibling
    }
    remove {
      odb::dbInst_destroy [find_inst [lindex $fields 1]]
      incr removed
    }
    default { error "eco1: unknown patch line: $line" }
  }
}
close $handle

# Nets that lost every pin with the old cone go too.
set empty 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
    incr empty
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start] + $removed}]
puts "eco1: patch applied, $added cells added, $removed removed, $empty empty nets deleted"

# PLACES OF NEW CELLS
# A new cell starts at the mean place of the placed cells it shares nets with; cells that only meet other new
# cells take their places in later passes. The legalizer then moves only new cells, since every start cell is
# locked for that moment.
proc new_insts {} {
  set result {}
  foreach inst [$::block getInsts] {
    if {![dict exists $::start [$inst getName]]} { lappend result $inst }
  }
  return $result
}

proc neighbour_center {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set placed {}
dict for {name entry} $start { dict set placed $name 1 }

# A new flop takes the place of the register whose clock branch it joins (eco/cone.py names it), so that it sits
# in its unit beside the leaf that clocks it; the legalizer then puts it on the nearest free site.
foreach name $new_flops {
  set flop [find_inst $name]
  $flop setLocation {*}[[find_inst [dict get $clock_of $name]] getLocation]
  $flop setPlacementStatus PLACED
  dict set placed $name 1
}
for {set pass 0} {$pass < 20} {incr pass} {
  set waiting 0
  foreach inst [new_insts] {
    if {[dict exists $placed [$inst getName]]} continue
    set center [neighbour_center $inst $placed]
    if {$center eq {}} {
      incr waiting
      continue
    }
    $inst setLocation {*}$center
    $inst setPlacementStatus PLACED
  }
  foreach inst [new_insts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set placed [$inst getName] 1 }
  }
  if {!$waiting} break
}
if {$waiting} { error "eco1: $waiting new cells have no placed neighbour" }

# The first places follow the order in which cells met a placed neighbour. Each gate then moves, 40 times over, to
# the mean place of all its neighbours, start cells and the new flops standing still, so that the cone settles
# between the registers it reads and the registers it feeds (in the first trial a gate left beside the register
# file drove a 3.2 ns slew into the post-processor).
set neighbours {}
foreach inst [new_insts] {
  if {[$inst getName] in $new_flops} continue
  set others {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend others [$other getInst] }
    }
  }
  if {[llength $others]} { dict set neighbours $inst $others }
}
for {set pass 0} {$pass < 40} {incr pass} {
  set moves {}
  dict for {inst others} $neighbours {
    set sum_x 0
    set sum_y 0
    foreach other $others {
      lassign [$other getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    dict set moves $inst [list [expr {$sum_x / [llength $others]}] [expr {$sum_y / [llength $others]}]]
  }
  dict for {inst place} $moves { $inst setLocation {*}$place }
}

# LOADS ON START NETS
# The patch joins a cone input at the net of the register or port buffer that drives it. Where that net is over
# the fanout limit of 8, the new pin moves to the nearest net of the same buffer tree that has room.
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

proc buffer_tree {net} {
  set result [list $net]
  set index 0
  while {$index < [llength $result]} {
    foreach iterm [[lindex $result $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} { lappend result $output }
      }
    }
    incr index
  }
  return $result
}

set moved_loads 0
foreach inst [new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[input_sinks $net] <= 8} continue
    set best {}
    foreach candidate [buffer_tree $net] {
      if {[input_sinks $candidate] >= 8} continue
      foreach driver [$candidate getITerms] {
        if {![$driver isOutputSignal]} continue
        set d [distance $inst [$driver getInst]]
        if {$best eq {} || $d < [lindex $best 0]} { set best [list $d $candidate] }
      }
    }
    if {$best eq {}} continue
    $iterm disconnect
    $iterm connect [lindex $best 1]
    incr moved_loads
  }
}
puts "eco1: $moved_loads new pins moved to buffer tree nets with room"

# A start net that the new pins still take over the limit gets a buffer of its own for them, with the start
# loads nearest them when the net would otherwise keep nine. The repair below cannot do it, since it may not
# rewire the start cells (RSZ-3006 in the first trial).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set split 0
set over {}
foreach inst [new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}
        && [input_sinks $net] > 8} {
      dict set over [$net getName] $net
    }
  }
}
dict for {name net} $over {
  set new_loads {}
  set start_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $start [[$iterm getInst] getName]]} { lappend start_loads $iterm } else { lappend new_loads $iterm }
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $new_loads {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set cx [expr {$sum_x / [llength $new_loads]}]
  set cy [expr {$sum_y / [llength $new_loads]}]
  set by_distance [lsort -integer -index 0 [lmap iterm $start_loads {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {abs($x - $cx) + abs($y - $cy)}] $iterm
  }]]
  set keep [expr {min([llength $start_loads], 7)}]
  set moving [concat $new_loads [lmap entry [lrange $by_distance 0 end-$keep] { lindex $entry 1 }]]
  if {$keep == [llength $start_loads]} { set moving $new_loads }
  for {set first 0} {$first < [llength $moving]} {incr first 8} {
    set buffer [odb::dbInst_create $block $buffer_master "eco1_split_$split"]
    set output [odb::dbNet_create $block "eco1_split_net_$split"]
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm [lrange $moving $first [expr {$first + 7}]] {
      $iterm disconnect
      $iterm connect $output
    }
    incr split
  }
  if {[input_sinks $net] > 8} { error "eco1: $name still drives [input_sinks $net] pins after its split" }
}
puts "eco1: [dict size $over] start nets over the fanout limit split with $split buffers"

# CLOCK TAPS
# A new flop joins the leaf net of its sibling register where that net has fewer than eight sinks (the fanout
# limit); otherwise, among the nets that the sibling's tap buffer and its peers drive, the one nearest the flop that
# still has room.
foreach name $new_flops {
  set flop [find_inst $name]
  set sibling_net [[find_iterm [find_inst [dict get $clock_of $name]] CLK] getNet]
  set driver NULL
  foreach iterm [$sibling_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} { error "eco1: the clock net [$sibling_net getName] has no driving cell" }
  set trunk [[find_iterm $driver A] getNet]
  set best NULL
  if {[input_sinks $sibling_net] < 8} {
    set best $sibling_net
    set best_tap $driver
  }
  foreach iterm [$trunk getITerms] {
    set tap [$iterm getInst]
    if {![$iterm isInputSignal] || [$tap findITerm X] eq "NULL"} continue
    set leaf [[$tap findITerm X] getNet]
    if {[input_sinks $leaf] >= 8 || $best eq $sibling_net} continue
    if {$best eq "NULL" || [distance $flop $tap] < [distance $flop $best_tap]} {
      set best $leaf
      set best_tap $tap
    }
  }
  if {$best eq "NULL"} { error "eco1: no tap of [$trunk getName] has room for $name" }
  [find_iterm $flop CLK] connect $best
  puts "eco1: $name clocked by [$best getName] ([$best_tap getName], now [input_sinks $best] sinks)"
}

# SCAN
# A new flop enters the chain ahead of the nearest clk flop of chains 0 to 6, taking that flop's scan input and
# giving it its own Q. Its scan enable comes from the nearest leaf of the scan_en tree with room for a load.
set chains {}
set handle [open $::env(BASE_CHAINS) r]
gets $handle header
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position instance
  dict lappend chains $chain $instance
}
close $handle

set scan_leaves {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCE]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set scan_leaves [[$iterm getNet] getName] 1 }
}

foreach name $new_flops {
  set flop [find_inst $name]
  set best {}
  dict for {chain members} $chains {
    if {$chain == 7} continue
    foreach member $members {
      set inst [$block findInst [string map {[ \\[ ] \\]} $member]]
      if {$inst eq "NULL"} { set inst [$block findInst $member] }
      if {$inst eq "NULL"} { error "eco1: chain $chain names $member, which the database does not hold" }
      set d [distance $flop $inst]
      if {$best eq {} || $d < [lindex $best 0]} { set best [list $d $chain $member $inst] }
    }
  }
  lassign $best - chain member next
  set previous [[find_iterm $next SCD] getNet]
  [find_iterm $flop SCD] connect $previous
  [find_iterm $next SCD] disconnect
  [find_iterm $next SCD] connect [[find_iterm $flop Q] getNet]
  set members [dict get $chains $chain]
  set at [lsearch -exact $members $member]
  dict set chains $chain [linsert $members $at [string map {\\ {}} $name]]

  set enable {}
  dict for {leaf -} $scan_leaves {
    set net [$block findNet $leaf]
    if {[input_sinks $net] >= 8} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set d [distance $flop [$iterm getInst]]
      if {$enable eq {} || $d < [lindex $enable 0]} { set enable [list $d $net] }
    }
  }
  if {$enable eq {}} { error "eco1: no scan_en leaf has room for $name" }
  [find_iterm $flop SCE] connect [lindex $enable 1]
  puts "eco1: $name in chain $chain ahead of $member, scan enable from [[lindex $enable 1] getName]"
}

set handle [open $out/scan_chains.tsv w]
puts $handle "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $handle "$chain\t$position\t$member"
    incr position
  }
  puts "eco1: chain $chain, $position flops"
}
close $handle
global_connect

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

lock_start_cells
detailed_placement
release_start_cells
step_done "patch and placement"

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
  if {![catch {detailed_route -output_drc $out/eco1_drc.rpt -verbose 1} message]} return
  puts "eco1: detailed routing stopped: $message"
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
  if {![llength $nets]} { error "eco1: the router's message names no net or pin of the database" }
  global_route -start_incremental
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "eco1: wires of [$net getName] removed for the retry"
  }
  global_route -end_incremental
  detailed_route -output_drc $out/eco1_drc.rpt -verbose 1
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
  puts "eco1: round $round, [llength $changed] nets changed, $destroyed routed wires removed"
  global_route -end_incremental -congestion_report_file $out/eco1_congestion_$round.rpt
  step_done "round $round global route"
  set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
  eco1_detailed_route
  step_done "round $round detailed route"

  set diode_master [[ord::get_db] findMaster [lindex $cells(antenna) 0]]
  set rounds 0
  while {[check_antennas -report_file $out/eco1_antenna_${round}_$rounds.rpt] && $rounds < 3} {
    set pins [antenna_pins $out/eco1_antenna_${round}_$rounds.rpt]
    if {![dict size $pins]} { error "eco1: check_antennas reports violations but names no violated pin" }
    global_route -start_incremental
    set snapshot [snapshot]
    set diodes 0
    dict for {name net_name} $pins {
      set slash [string last / $name]
      set inst [find_inst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [find_iterm $inst [string range $name [expr {$slash + 1}] end]]
      lassign [$iterm getAvgXY] - x y
      set diode [odb::dbInst_create $block $diode_master "eco1_diode_${round}_${rounds}_$diodes"]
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
    puts "eco1: round $round, antenna round $rounds, $diodes diodes"
    eco1_detailed_route
    incr rounds
  }
  step_done "round $round antenna repair"
}

# ROUND 1: SLEWS AND LOADS ON PLACEMENT ESTIMATES
# The new nets have no extracted parasitics yet, so the first repair reads every net as placement estimates it and
# mends slews, loads and fanout on the new nets alone; timing waits for the extraction of round 1.
report_stage eco1_patched
estimate_parasitics -placement
hold_start
repair_design_free
release_start
lock_start_cells
detailed_placement
release_start_cells
step_done "round 1 repair"
route_changed $start 1
write_extracted eco1_round1
read_extracted eco1_round1
report_stage eco1_round1
step_done "round 1 extraction"

# ROUND 2: TIMING ON THE EXTRACTED ROUND 1
# Setup, hold and slews again, now on extracted parasitics, with the start cells and nets held as before. Only the
# nets that this repair changes are routed again.
global_route -start_incremental
set before [snapshot]
hold_start
repair_all 0.02 0.03
release_start
lock_start_cells
detailed_placement
release_start_cells
step_done "round 2 repair"
if {[llength [changed_nets $before]]} {
  route_changed $before 2
} else {
  global_route -end_incremental
  puts "eco1: round 2 changed no net"
}
set violations [detailed_route_num_drvs]
puts "eco1: $violations violations after detailed routing"
check_antennas -report_file $out/eco1_antenna.rpt

# FILL AND RESULT
place_fill
write_db $out/eco1_final.odb
write_def $out/eco1_final.def
step_done "write"

write_extracted eco1_after
read_extracted eco1_after
report_stage eco1
step_done "extraction"

if {$violations} { error "$violations routing violations remain" }
