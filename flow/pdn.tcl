source flow/open.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro$} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro$} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP SIZES
# A static drop of 3% is 36 mV a rail at 1.2 V. With an assumed 0.2 W spread over the core, each drop below is far
# under that, so the straps are sized for current density and Metal5 routing room rather than for drop. The block's
# feed points are where the chip's TopMetal2 straps (one a net every 100 um) cross the TopMetal1 straps.
set power 0.2
set volts 1.2
set rail_width 0.44
set row_height 3.78
set top_width 6.0
set top_pitch 100.0
set metal5_width 2.0
set metal5_pitch 52.92
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set density [expr {$power / $volts / $core_area}]
set top_drop [expr {$density * $top_pitch * $top_pitch * $top_pitch / 8.0 * 0.021 / $top_width}]
set rail_drop [expr {$density * $row_height * $top_pitch * $top_pitch / 8.0 * 0.135 / $rail_width}]
set rail_current [expr {$density * $row_height * $top_pitch * 1e3}]
puts "pdn: [format %.3g $density] A/um2 at [format %.0f [expr {$power * 1e3}]] mW over [format %.0f $core_area] um2"
puts "pdn: TopMetal1 strap drop between feed points [format %.3f [expr {$top_drop * 1e3}]] mV"
puts "pdn: Metal1 rail drop between TopMetal1 straps [format %.3f [expr {$rail_drop * 1e3}]] mV"
puts "pdn: rail current into one strap [format %.4f $rail_current] mA against 0.44 mA at 1 mA/um"

# CORE GRID
# Metal1 rails join the TopMetal1 straps through via stacks. The Metal5 straps run parallel to the rails and join only
# the TopMetal1 straps, so each lies midway between two rails (pitch 14 rows, the nets 7 rows apart), clear of the
# rails' stacks; over a rail a strap would block that rail's stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$row_height / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset 25.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4: VDD! over the periphery band (39 um next to the pin edge),
# VDDARRAY! over the array and VSS! over both. Metal5 straps every 20 um a net put at least one VDD strap across the
# periphery band in either orientation.
define_pdn_grid -name sram -macro -cells $kit(macros) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

write_db $out/3_pdn.odb
