# HELD NETS
# The short nets between the SRAM pins and their buffers are dont_touch (flow/sram_pins.tcl), and odb refuses to
# connect a diode to such a net (ODB-0373, run r13 at the global route). Diodes are connected, and antennas
# repaired, with the hold lifted for that moment only.
proc connect_diode {diode net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
}

proc repair_antennas_free {args} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  set failed [catch { repair_antennas {*}$args } message]
  foreach net $held { $net setDoNotTouch 1 }
  if {$failed} { error $message }
}
