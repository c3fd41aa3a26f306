source flow/open.tcl
source flow/eco_parasitics.tcl

# The routed database is extracted in this session alone and is not written back (flow/eco.tcl).
set_thread_count 8
write_extracted eco_before
puts "eco_extract: [file join $out eco_before.spef] and its corner copies written"
