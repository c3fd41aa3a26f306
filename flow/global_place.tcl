source flow/open.tcl
source flow/macros.tcl
read_constraints $::env(SDC_FILE)
check_constraints

# GLOBAL PLACEMENT
# A first pass without the pins gives the cells' places, the pins are then placed against them, and the second pass
# is timing driven. Its buffering only weighs the nets and is undone; the next stage buffers the legal placement,
# so no repair buffer lands in an SRAM halo at a pin.
set density 0.60
global_placement -skip_io -density $density -pad_left 1 -pad_right 1
source flow/pins.tcl
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1 \
  -keep_resize_below_overflow 0

# Global placement lets cells near the SRAM pins into the halos; legal rows end 20 um short of every SRAM.
detailed_placement
check_supplies
write_db $out/4_gpl.odb

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
