source flow/open.tcl
set views $::env(VIEWS_DIR)
set top $::env(TOP)

# ABSTRACT
# Every layer up to Metal5 is blocked whole. TopMetal1 holds only the supply straps, which are the block's supply
# pins, so its blockage is taken out again to leave the straps open to the chip's TopMetal2 vias.
set lef_file $views/$top.lef
write_abstract_lef -bloat_occupied_layers $lef_file
set handle [open $lef_file r]
set lef [read $handle]
close $handle
regexp {SIZE (\S+) BY (\S+) ;} $lef -> width height
set pins [regexp -all {\n  PIN } $lef]
if {![regexp {\n  OBS\n.*?\n  END\n} $lef blockages]
    || ![regsub {\n *LAYER TopMetal1 ;(\n *RECT [^\n]*)+} $blockages {} open_blockages]} {
  error "$lef_file has no TopMetal1 blockage to take out"
}
set handle [open $lef_file w]
puts -nonewline $handle [string map [list $blockages $open_blockages] $lef]
close $handle
set blocked [lmap {word layer} [regexp -all -inline {LAYER (\S+)} $open_blockages] {set layer}]

# NETLISTS
# Fill cells hold no logic and no connection but their supplies, so both netlists leave them out.
write_verilog -remove_cells $cells(fill) $views/$top.v
write_verilog -include_pwr_gnd -remove_cells $cells(fill) $views/$top.pg.v
puts "views: [file tail $::env(IN_ODB)] written as $top.lef ($width x $height um, $pins pins, blockages on\
  [join $blocked {, }]), $top.v and $top.pg.v"
