proc report_corners {stage} {
  foreach corner $::env(CORNERS) {
    foreach {delay check} {max setup min hold} {
      set worst [sta::worst_slack -scene $corner -$delay]
      set total [sta::total_negative_slack -scene $corner -$delay]
      puts [format "%s: %s %s WNS %.3f TNS %.3f" $stage $check $corner $worst $total]
    }
  }
}

# Insertion delay and spread over every sink, SRAM clock pins included, from the late arrivals. With the fast
# corner loaded as well, a pin's late arrival is the slow corner's.
proc report_clocks {stage} {
  report_clock_skew -setup -scenes slow -digits 3
  foreach clock {clk clk_sample} {
    report_clock_latency -clocks $clock -scenes slow -digits 3
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
      if {[string match */A_CLK [get_full_name $pin]]} {
        puts [format "%s: %s SRAM %s at %.3f ns" $stage $clock [get_full_name $pin] [lindex $arrivals end 0]]
      }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    puts [format "%s: %s %d sinks, insertion %.3f to %.3f ns, spread %.3f ns (earliest %s, latest %s)" \
      $stage $clock [llength $arrivals] $early $late [expr {$late - $early}] $early_pin $late_pin]
  }
}

# The area, electrical misses, worst paths, corners and clock arrivals of a stage, on the parasitics loaded.
proc report_stage {stage} {
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3
  report_corners $stage
  report_clocks $stage
}
