source $::env(SETUP_DIR)/setup.tcl
set_thread_count 4
set out $::env(OUT_DIR)

# Stop at the first unmatched SDC name, since such a constraint silently times nothing.
proc read_constraints {sdc} {
  set ::sdc_unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_original
  proc ::sta::sta_warn {id message} {
    if {[regexp {not found} $message]} { lappend ::sdc_unmatched $message }
    ::sta::sta_warn_original $id $message
  }
  set failed [catch { read_sdc $sdc } message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_original ::sta::sta_warn
  if {$failed} { error "$sdc: $message" }
  if {[llength $::sdc_unmatched]} {
    error "$sdc names objects that do not exist: [join $::sdc_unmatched {; }]"
  }
}

# Stop on unclocked registers, unconstrained endpoints or inputs, and loops. An input without a delay passes only
# when every path from it is bounded or cut (the asynchronous resets, the scan inputs outside shift).
# Scan data inputs wait for the chains, which are stitched after placement, and are left out until then. A mode
# other than func passes endpoints_timed_elsewhere, since what only the functional inputs reach is timed in func.
proc check_constraints {{endpoints_timed_elsewhere 0}} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -no_output_delay -loops -generated_clocks
  set report [string trim [sta::redirect_string_end]]
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set endpoints [string trim [sta::redirect_string_end]]
  set unstitched 0
  foreach line [lrange [split $endpoints "\n"] 1 end] {
    set pin [string trim $line]
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} [string range $pin 0 end-4]]]
    if {$endpoints_timed_elsewhere} {
      continue
    } elseif {[string match */SCD $pin] && $inst ne "NULL" && [[$inst findITerm SCD] getNet] eq "NULL"} {
      incr unstitched
    } else {
      append report "\nunconstrained endpoint $pin"
    }
  }
  if {$unstitched} { puts "check_constraints: $unstitched unstitched scan data inputs left out" }
  sta::redirect_string_begin
  check_setup -verbose -no_input_delay
  set inputs [string trim [sta::redirect_string_end]]
  foreach line [lrange [split $inputs "\n"] 1 end] {
    set port [string trim $line]
    foreach path [find_timing_paths -from [get_ports $port] -unconstrained -group_path_count 1 -path_delay min_max] {
      if {[$path is_unconstrained]} { append report "\ninput $port has no delay and unconstrained paths" }
    }
  }
  if {[string trim $report] ne ""} {
    puts $report
    error "check_setup found unconstrained or unclocked timing"
  }
}

# Every supply pin must sit on its net, new buffers included.
proc check_supplies {} {
  global_connect
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating]} { error "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]" }
}

# HOLD REPAIR
# Hold buffers come from the hold list alone, and the larger buffers are barred while they are placed. The case
# analysis on the test inputs is lifted meanwhile, so that the scan paths, which only shift times, are repaired
# with the functional ones (run r09 missed hold in shift by 0.242 ns at scan_in[1], which func never timed).
proc repair_hold {margin} {
  global cells
  set larger_buffers {}
  foreach cell [get_lib_cells */sg13g2_buf_*] {
    if {[get_name $cell] ni $cells(hold)} { lappend larger_buffers [get_name $cell] }
  }
  unset_dont_use $cells(hold)
  set_dont_use [lsort -unique $larger_buffers]
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_timing -hold -hold_margin $margin -setup_margin 0.0
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  unset_dont_use [lsort -unique $larger_buffers]
  set_dont_use $cells(dont_use)
}

# SLEWS, LOADS AND SETUP, THEN HOLD
# The case analysis on the test inputs is lifted while repair_design runs, or the scan enable tree keeps its slow
# edges. Setup is repaired on the functional mode, hold on both (repair_hold).
proc repair_design_free {args} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design {*}$args
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# SETUP REPAIR TO A MARGIN
# The stage's margin is met by sizing, pin swaps and cloning alone, and only endpoints that still fail outright get
# new buffers. With a margin and every move at once, repair_timing strung rebuffer cells along side paths until they
# failed themselves (run r13 at placement: 335 rebuffers, 60 in one chain to SB2 A_ADDR[8], -0.524 ns).
proc repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
  repair_timing -setup -setup_margin 0.0 -repair_tns 100
}

proc repair_all {setup_margin hold_margin} {
  repair_design_free
  repair_setup $setup_margin
  repair_hold $hold_margin
}

# FILL
# Plain fill only, because the decap cells break Metal1 spacing (M1.b) in the kit's deck.
proc place_fill {} {
  global cells
  filler_placement $cells(fill)
  check_placement -verbose
  check_supplies
}

# LIBRARIES
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) { read_lef $lef }
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner $kit(cells,$corner)
  foreach lib $kit(macros,$corner) { read_liberty -corner $corner $lib }
}

# DESIGN
if {[info exists ::env(IN_ODB)]} {
  read_db $::env(IN_ODB)
} else {
  read_verilog $::env(IN_VERILOG)
  link_design $::env(TOP)
}
source $kit(rc)
# CLOCK WIRES
# Clock nets are routed on Metal4 and Metal5 only (global_route.tcl), so they are estimated with Metal4's values.
# The platform's clock value (2.49 ohm/um) is a mix of lower layers: the taps were balanced on it in run r09, and
# the routed trunk lines on Metal4 and Metal5 (0.63 and 0.68 ohm/um) then arrived up to 1.0 ns apart.
set_wire_rc -clock -layer Metal4
set_dont_use $cells(dont_use)
