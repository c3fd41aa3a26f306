# PARASITICS AS SIGN-OFF READS THEM
# The routed database is extracted with the kit's rules and the technology's cut resistances, and the slow corner
# takes the capacitance times 1.12 and the fast corner times 0.88, the kit's maximum and minimum RC, as sign-off
# does. On run r10 this read setup at -1.222 ns, as sign-off did; the flow's extraction at nominal capacitance had
# read -0.579 ns.
set eco_factors {slow 1.12 fast 0.88}

proc write_extracted {name} {
  global kit out eco_factors
  extract_parasitics -ext_model_file $kit(rcx_rules)
  write_spef $out/${name}.spef
  set in [open $out/${name}.spef r]
  set spef [read $in]
  close $in
  foreach {corner factor} $eco_factors {
    set scaled $spef
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $factor PF" scaled]} {
      error "eco: $out/${name}.spef has no capacitance unit line of 1 PF"
    }
    set handle [open $out/${name}_$corner.spef w]
    puts -nonewline $handle $scaled
    close $handle
  }
}

proc read_extracted {name} {
  global out eco_factors
  foreach {corner factor} $eco_factors {
    if {$corner in $::env(CORNERS)} { read_spef -corner $corner $out/${name}_$corner.spef }
  }
}
