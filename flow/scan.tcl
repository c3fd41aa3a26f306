source flow/open.tcl
read_constraints $::env(SDC_FILE)

# SCAN FLOPS
# The swap runs ahead of the power grid, since scan_replace crashes on IHP once the grid exists.
scan_replace
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { error "the netlist has no scan_en net" }
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $cells(scan_flop)} {
    [$inst findITerm SCE] connect $scan_en
    incr scan
  } elseif {[regexp {^sg13g2_(s?df|dl)} $master]} {
    lappend plain [$inst getName]
  }
}
puts "scan: $scan flops swapped to $cells(scan_flop), scan enable on scan_en, chains stitched after placement"
if {[llength $plain]} { error "[llength $plain] flops or latches have no scan twin: [lrange $plain 0 9]" }

write_db $out/3_scan.odb
