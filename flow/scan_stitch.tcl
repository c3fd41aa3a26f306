source flow/open.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set tap_master [[ord::get_db] findMaster sg13g2_buf_1]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that a clock pin's net traces back to, through clock buffers and clock gates.
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set next NULL
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
    }
    set net $next
  }
  return ""
}

# Walk a set of flops up the west half of their box and back down the east half, row band by row band, so the
# chain starts and ends near the scan pins on the south edge.
proc serpentine {flops} {
  set xs [lsort -integer [lmap flop $flops { lindex [center $flop] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set band [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set up {}
  set down {}
  foreach flop $flops {
    lassign [center $flop] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $row $key $flop]
    } else {
      lappend down [list [expr {-$row}] [expr {-$key}] $flop]
    }
  }
  set order {}
  foreach half [list $up $down] {
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $half]] { lappend order [lindex $entry 2] }
  }
  return $order
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# SCAN FLOPS BY CLOCK
set domains(clk) {}
set domains(clk_sample) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $cells(scan_flop)} { continue }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists domains($source)]} { error "flop [$inst getName] is clocked from '$source', not clk or clk_sample" }
  lappend domains($source) $inst
}
puts "scan_stitch: [llength $domains(clk)] clk flops, [llength $domains(clk_sample)] clk_sample flops"

# CHAINS BY LOCATION
# Chains 0 to 6 take the clk flops in seven strips of equal count from west to east.
set by_x [lsort -integer -index 0 [lmap flop $domains(clk) { list [lindex [center $flop] 0] $flop }]]
set count [llength $by_x]
for {set chain 0} {$chain < 7} {incr chain} {
  set first [expr {$chain * $count / 7}]
  set last [expr {($chain + 1) * $count / 7 - 1}]
  set chains($chain) [serpentine [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]]
}
set chains(7) [serpentine $domains(clk_sample)]

# SYNCHRONIZER TAILS
# A synchronizer's first stage must not drive scan_out, since the crossing check allows it one load only. A chain
# that would end on one ends on its last plain flop instead.
proc synchronizer {inst} {
  set name [$inst getName]
  expr {[string match *stage1_q* $name] || [string match u_async_fifo.*sync* $name] || [string match u_rst_* $name]}
}
for {set chain 0} {$chain < 8} {incr chain} {
  set order $chains($chain)
  for {set index [expr {[llength $order] - 1}]} {$index >= 0 && [synchronizer [lindex $order $index]]} {incr index -1} {}
  if {$index < 0} { error "chain $chain holds only synchronizer flops" }
  set chains($chain) [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# STITCHING
# A scan input joins the previous flop's Q net directly when that net has room for one more load and the hop is
# short. Otherwise a tap buffer beside the previous flop drives it, to keep load off the functional net.
set max_hop [expr {150 * $dbu}]
set taps 0
set chain_file [open $out/scan_chains.tsv w]
puts $chain_file "chain\tposition\tinstance"
for {set chain 0} {$chain < 8} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  set out_net [$out_port getNet]

  # scan_in buffer
  # Names carry no brackets, which a SPEF written and read back does not match (the nets go unannotated).
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set in_box [$in_port getBBox]
  place_near $in_buffer [$in_box xMin] [$in_box yMax]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm X] connect $previous
  set previous_inst $in_buffer

  set position 0
  foreach flop $chains($chain) {
    lassign [center $flop] x y
    lassign [center $previous_inst] px py
    set loads 0
    foreach iterm [$previous getITerms] { incr loads [$iterm isInputSignal] }
    if {$previous_inst ne $in_buffer && ($loads >= 8 || abs($x - $px) + abs($y - $py) > $max_hop)} {
      set tap [odb::dbInst_create $block $tap_master "scan_tap_${chain}_$position"]
      place_near $tap $px $py
      [$tap findITerm A] connect $previous
      # The net takes a name of its own: a netlist with a cell and a wire of one name is refused by Yosys.
      set previous [odb::dbNet_create $block "scan_hop_${chain}_$position"]
      [$tap findITerm X] connect $previous
      incr taps
    }
    [$flop findITerm SCD] connect $previous
    puts $chain_file "$chain\t$position\t[string map {\\ {}} [$flop getName]]"
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_${chain}_$position"]
      [$flop findITerm Q] connect $previous
    }
    set previous_inst $flop
    incr position
  }

  # scan_out buffer, replacing the RTL's tie-low
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {[[$tie getMaster] getName] ni $cells(tie)} { error "scan_out\[$chain\] is driven by [$tie getName], not a tie" }
    odb::dbInst_destroy $tie
  }
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  set out_box [$out_port getBBox]
  place_near $out_buffer [$out_box xMin] [$out_box yMax]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm X] connect $out_net
  puts "scan_stitch: chain $chain, [llength $chains($chain)] flops, from [[lindex $chains($chain) 0] getName] to [[lindex $chains($chain) end] getName]"
}
close $chain_file
puts "scan_stitch: $taps tap buffers"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

# CONSTRAINTS
# The functional constraints give the scan ports budgets, so every endpoint is constrained now, scan_out included.
# Only a chain's first scan input may stand unconstrained, where the held scan enable leaves it no timed path from
# scan_in; shift times it, which a second session checks.
read_constraints $::env(SDC_FILE)
set allowed {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend allowed "[string map {\\ {}} [[lindex $chains($chain) 0] getName]]/SCD"
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [string trim [sta::redirect_string_end]]
set found [lmap line [lrange [split $report "\n"] 1 end] { string trim $line }]
set unexpected [lmap pin $found { expr {$pin in $allowed ? [continue] : $pin} }]
if {[llength $unexpected]} {
  error "unconstrained endpoints in func other than the chains' first scan inputs: [lrange $unexpected 0 9]"
}
puts "scan_stitch: [llength $found] unconstrained endpoints in func (of the 8 first scan inputs that may be)"
write_db $out/5_scan.odb

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
