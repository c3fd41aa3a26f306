source flow/open.tcl
source flow/slack_dump.tcl
source flow/eco_parasitics.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# EXTRACTION AS SIGN-OFF EXTRACTS
# The kit's rules at nominal capacitance (extracted.spef), and a copy for each corner with the kit's maximum and
# minimum RC factor (extracted_slow.spef, extracted_fast.spef). STA reads the corner copies, so that the slow
# corner is timed on the parasitics that sign-off times.
set_thread_count 8
write_extracted extracted
read_extracted extracted
write_endpoint_slacks extracted
