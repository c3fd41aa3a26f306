source flow/open.tcl
source flow/stage_margins.tcl
source flow/reports.tcl
source flow/dont_touch.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIODES AT THE SRAMS
# A net into an SRAM can run far on Metal2 and Metal3 before it meets its driver, and a gate that an SRAM drives has
# only the SRAM's output diffusion for protection, which a strict reading of the antenna rules does not count where
# only a higher metal joins it. Each such SRAM input and each such gate gets a diode beside it before routing.
# Inputs tied off next to the pin already have the tie cell's diffusion.
set diode_master [[ord::get_db] findMaster [lindex $cells(antenna) 0]]
set targets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] in $cells(tie)} { set tied 1 }
      }
      if {!$tied} { lappend targets $iterm }
    } elseif {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal] && ![[[$other getInst] getMaster] isBlock]} { lappend targets $other }
      }
    }
  }
}
set halo [expr {int(20.0 * $dbu)}]
set index 0
foreach iterm $targets {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] - x y
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $halo - 4000 : [$box yMax] + $halo}]
  }
  set diode [odb::dbInst_create $block $diode_master "sram_diode_$index"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  connect_diode $diode [$iterm getNet]
  incr index
}
puts "global_route: [llength $targets] diodes at SRAM inputs and at gates driven by SRAMs"
global_connect
detailed_placement
check_placement -verbose

# ROUTING LAYERS
# Metal2 and Metal3 are derated most, because crowding them slows detailed routing far more than it gains here.
# The placer never reads these. Clock nets take Metal4 and Metal5 only, whose resistance the tree was balanced on
# (flow/open.tcl).
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
# Metal5 keeps more of its tracks: the SRAM grid's Metal5 straps reach into the halos, and at the mouth of C2 by the
# east column one gcell kept an overflow of 1 through 50 iterations at 0.15 (run r08).
set_global_routing_layer_adjustment Metal5 0.05

# GLOBAL ROUTE
# Without -allow_congestion the router stops with an error when overflow remains.
global_route -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

# REPAIR ON THE GLOBAL ROUTE
# No repair runs after detailed routing, so slews, loads, setup and hold are repaired here on the global route's
# parasitics (run r09, repaired last after the tree, ended with 42 slew and 37 capacitance misses at SRAM inputs and
# missed hold by 0.024 ns). Hold takes a wider margin than after the tree, for the estimate's error. Cells that the
# legalizer moves are routed again incrementally.
estimate_parasitics -global_routing
report_corners global_route_unrepaired
repair_design_free -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_setup $stage_margin(global_route)
repair_hold 0.08
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair_timing.rpt
puts "global_route: repaired on the global route"

# ANTENNAS
repair_antennas_free $cells(antenna) -iterations 5 -ratio_margin 10
check_placement -verbose
check_supplies
write_db $out/5_grt.odb

# REPORTS
estimate_parasitics -global_routing
report_stage global_route

# SLACK OF EVERY ENDPOINT
source flow/slack_dump.tcl
write_endpoint_slacks global_route
