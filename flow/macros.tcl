# The SRAMs by their place in the floorplan, found from the wrapper hierarchy and the kit's macro masters.
proc sram_slots {} {
  set patterns {
    SB0 {^u_sample_buffer\.u_sram0\.u_macro$}
    SB1 {^u_sample_buffer\.u_sram1\.u_macro$}
    SB2 {^u_sample_buffer\.u_sram2\.u_macro$}
    CTX {^u_context\.u_sram\.u_macro$}
    TH0 {^u_postproc\.u_hist0\.u_macro$}
    TH1 {^u_postproc\.u_hist1\.u_macro$}
    TH2 {^u_postproc\.u_hist2\.u_macro$}
    TH3 {^u_postproc\.u_hist3\.u_macro$}
    TH4 {^u_postproc\.u_hist4\.u_macro$}
    TH5 {^u_postproc\.u_hist5\.u_macro$}
  }
  set slots {}
  set unknown {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] ni $::kit(macros)} {
      lappend unknown [$inst getName]
      continue
    }
    set found ""
    dict for {slot pattern} $patterns {
      if {[regexp $pattern [$inst getName]]} { set found $slot }
    }
    if {$found eq "" || [dict exists $slots $found]} {
      lappend unknown [$inst getName]
    } else {
      dict set slots $found $inst
    }
  }
  if {[llength $unknown] || [dict size $slots] != 10} {
    error "SRAMs do not match the floorplan: found [dict keys $slots], unplaceable $unknown"
  }
  return $slots
}
