source flow/open.tcl
source flow/eco_parasitics.tcl

# The routed database is extracted in this session alone and is not written back (flow/eco.tcl).
set_thread_count 8
write_extracted $::env(ECO_TAG)_before
puts "eco_extract: [file join $out $::env(ECO_TAG)_before.spef] and its corner copies written"
