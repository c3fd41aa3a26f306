source flow/open.tcl
source flow/reports.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source flow/eco_parasitics.tcl

# CLEAN ROUND
# A further ECO round pays only where the last one left a miss: its routing and antenna rounds take 40 to 60
# minutes however small the edit. Setup and hold at every corner, slews and loads are read on the new extraction,
# and when nothing fails the database is written out unchanged as the round's result, with that extraction as its
# parasitics. Exits with 3 when the round is needed.
set tag $::env(ECO_TAG)
read_extracted ${tag}_before
set misses {}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    set worst [sta::worst_slack -scene $corner -$delay]
    if {$worst < 0.0} { lappend misses "$delay $corner [format %.3f $worst]" }
  }
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [string trim [sta::redirect_string_end]]
if {[regexp {VIOLATED} $electrical]} { lappend misses "slew or capacitance" }
if {[llength $misses]} {
  puts "${tag}: the last round left [join $misses {, }]; a further round runs"
  exit 3
}
write_db $out/$::env(OUT_NAME).odb
write_def $out/$::env(OUT_NAME).def
foreach corner {slow fast} {
  file copy -force $out/${tag}_before_$corner.spef $out/${tag}_after_$corner.spef
}
file copy -force $out/${tag}_before.spef $out/${tag}_after.spef
report_corners $tag
puts "${tag}: the last round left no setup, hold, slew or capacitance miss; its database is the result"
