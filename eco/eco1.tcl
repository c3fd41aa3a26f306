# FUNCTIONAL ECO, ROUND 1
# The patch of eco/cone.py applied to the final database that the ECO starts from, placed, repaired for slews,
# loads and setup on placement estimates, and routed; eco/eco1_round2.tcl then repairs it on its extraction.
source eco/eco1_common.tcl

read_extracted ${::eco}_before
report_corners ${::eco}_before
step_done "extraction"

remove_fillers
set start [snapshot]
record_start $out/${::eco}_start.tsv
read_start $out/${::eco}_start.tsv
global_route -start_incremental

# NETLIST PATCH
# eco/cone.py lists the patch: new nets and gates of the cone, the changed registers' new data nets, the new
# flops with the register whose clock branch they join, and the gates of the old cone that nothing else reads.
set new_flops {}
set clock_of {}
set removed 0
set handle [open $out/${::eco}_patch.tsv r]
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
      if {$cell eq "NULL"} { error "${::eco}: no master $master" }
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
    default { error "${::eco}: unknown patch line: $line" }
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
puts "${::eco}: patch applied, $added cells added, $removed removed, $empty empty nets deleted"

# PLACES OF NEW CELLS
# A new cell starts at the mean place of the placed cells it shares nets with; cells that only meet other new
# cells take their places in later passes. The legalizer then moves only new cells, since every start cell is
# locked for that moment.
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
if {$waiting} { error "${::eco}: $waiting new cells have no placed neighbour" }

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

# ISOLATION OF START NETS
# A cone input joins the database net of the register, port buffer or gate that drives it. That driver was sized
# for its own loads and is held below, as is its net, so the new pins of each start net move behind a new
# sg13g2_buf_4 placed at the driver, and the start net takes one load more. Where that puts the start net over the
# fanout limit of 8, its start loads nearest the driver join the buffer too. In the first trial the new pins on
# u_postproc.shift_q[2]'s net put 0.113 pF on the flop's output (1.6 ns of the worst path).
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set new_pins {}
foreach inst [new_insts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $start_nets [$net getName]]} { dict lappend new_pins [$net getName] $iterm }
  }
}
set isolated 0
set start_moved 0
dict for {name iterms} $new_pins {
  set net [find_net $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} { error "${::eco}: the start net $name has no driving cell to isolate" }
  set buffer [odb::dbInst_create $block $buffer_master "${::eco}_iso_$isolated"]
  set output [odb::dbNet_create $block "${::eco}_iso_net_$isolated"]
  $buffer setLocation {*}[$driver getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  if {[input_sinks $net] > 8} {
    set loads [lsort -integer -index 0 [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $buffer} continue
      list [distance $driver [$iterm getInst]] $iterm
    }]]
    foreach entry [lrange $loads 0 [expr {[input_sinks $net] - 9}]] {
      set iterm [lindex $entry 1]
      $iterm disconnect
      $iterm connect $output
      incr start_moved
    }
  }
  incr isolated
}
puts "${::eco}: $isolated start nets isolated by a buffer at their driver, $start_moved start loads moved behind it"

# A net that the new pins take over the limit gets buffers of its own for them, eight loads each, placed at the
# loads' mean place.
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
    set buffer [odb::dbInst_create $block $buffer_master "${::eco}_split_$split"]
    set output [odb::dbNet_create $block "${::eco}_split_net_$split"]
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
  if {[input_sinks $net] > 8} { error "${::eco}: $name still drives [input_sinks $net] pins after its split" }
}
puts "${::eco}: [dict size $over] nets over the fanout limit split with $split buffers"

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
  if {$driver eq "NULL"} { error "${::eco}: the clock net [$sibling_net getName] has no driving cell" }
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
  if {$best eq "NULL"} { error "${::eco}: no tap of [$trunk getName] has room for $name" }
  [find_iterm $flop CLK] connect $best
  puts "${::eco}: $name clocked by [$best getName] ([$best_tap getName], now [input_sinks $best] sinks)"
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
      if {$inst eq "NULL"} { error "${::eco}: chain $chain names $member, which the database does not hold" }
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
  if {$enable eq {}} { error "${::eco}: no scan_en leaf has room for $name" }
  [find_iterm $flop SCE] connect [lindex $enable 1]
  puts "${::eco}: $name in chain $chain ahead of $member, scan enable from [[lindex $enable 1] getName]"
}

set handle [open $out/scan_chains.tsv w]
puts $handle "chain\tposition\tinstance"
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach member [dict get $chains $chain] {
    puts $handle "$chain\t$position\t$member"
    incr position
  }
  puts "${::eco}: chain $chain, $position flops"
}
close $handle
global_connect

global_connect
lock_start_cells
detailed_placement
release_start_cells
step_done "patch and placement"

# REPAIR ON PLACEMENT ESTIMATES
# The new nets have no extracted parasitics yet, so this round reads every net as placement estimates it, with
# the fitted RC of the flow. Slews, loads and fanout are repaired, then setup to a margin of 0.3 ns, with every
# start cell and net held, so that only new cells are sized and new nets buffered. The margin covers what the
# first trial's cone lost from placement estimates to extraction; round 2 repairs on the extraction itself.
report_stage ${::eco}_patched
estimate_parasitics -placement
hold_start
repair_design_free
repair_setup 0.3
release_start
lock_start_cells
detailed_placement
release_start_cells
report_stage ${::eco}_placed
step_done "round 1 repair"

route_changed $start 1
set violations [detailed_route_num_drvs]
puts "${::eco}: round 1, $violations violations after detailed routing"
if {$violations} { error "$violations routing violations remain after round 1" }
write_db $out/${::eco}_round1.odb
step_done "round 1 write"
write_extracted ${::eco}_round1
step_done "round 1 extraction"
