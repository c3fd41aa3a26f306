# FUNCTIONAL ECO, ROUND 2
# Round 1's database, extracted as sign-off extracts, repaired for slews, setup (margin 0.02 ns) and hold (0.03 ns)
# in a session of its own, so that the repair times every unchanged net on its extracted wires. The base's cells and
# nets stay held as in round 1, and only the nets that this repair changes are routed again. Fill, the final
# database and its extraction follow.
source eco/eco1_common.tcl

read_extracted ${::eco}_round1
report_stage ${::eco}_round1
read_start $out/${::eco}_start.tsv
step_done "extraction"

set before [snapshot]
global_route -start_incremental
hold_start
repair_all 0.02 0.03
release_start
lock_start_cells
detailed_placement
release_start_cells
step_done "round 2 repair"
# Round 1 stopped on any routing violation, so with no net changed here its routing stands as it was.
set violations 0
if {[llength [changed_nets $before]]} {
  route_changed $before 2
  set violations [detailed_route_num_drvs]
  puts "${::eco}: round 2, $violations violations after detailed routing"
} else {
  global_route -end_incremental
  puts "${::eco}: round 2 changed no net"
}
check_antennas -report_file $out/${::eco}_antenna.rpt

# FILL AND RESULT
place_fill
write_db $out/${::eco}_final.odb
write_def $out/${::eco}_final.def
step_done "write"

write_extracted ${::eco}_after
read_extracted ${::eco}_after
report_stage ${::eco}
step_done "extraction"

if {$violations} { error "$violations routing violations remain" }
