set views $::env(VIEWS_DIR)
set readback $::env(READBACK_DIR)
set top $::env(TOP)
set corner $::env(CORNERS)
source $::env(SETUP_DIR)/setup.tcl
regexp {sg13g2_stdcell_(\w+)\.lib$} $kit(cells,$corner) -> corner_name
set block_file $readback/${top}_$corner_name.block

# COMPARED PORTS
# Inputs with the clock of their registers, and outputs, which are all launched by clk.
set inputs {tap_ready clk sample_data[0] clk_sample s_axi_wdata[0] clk}
set outputs {tap_data[0] irq s_axi_rdata[0]}

# PORT DRIVERS
# Both sides leave out the driving cells, as the timing model is written without them (flow/views_corner.tcl). The
# outputs keep the constraints' load, which the model takes through its tables over load.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# PORT TIMING
# Each figure is the one that the timing model holds, taken from the paths in the same way on either side: setup
# and hold of an input against the clock at its pin, worst over the input's registers, and the arrival at an output
# after the clock edge at the clock port. The port budgets drop out of these figures, and no derate applies, because
# the model carries none.
proc port_timing {inputs outputs} {
  set figures {}
  foreach {port clock} $inputs {
    foreach check {setup hold} path_delay {max min} {
      foreach edge {rise fall} {
        set values {}
        foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $path_delay \
                       -group_path_count 100000 -endpoint_path_count 1] {
          if {![$end is_check] || [get_name [$end target_clk]] ne $clock} { continue }
          set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
          set clock_delay [$end target_clk_delay]
          lappend values [expr {($check eq "setup" ? $data - $clock_delay : $clock_delay - $data) + [$end margin]}]
        }
        if {[llength $values]} { dict set figures "$port $check $edge" [tcl::mathfunc::max {*}$values] }
      }
    }
  }
  foreach port $outputs {
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay max]
      if {[llength $ends]} { dict set figures "$port clock-to-output $edge" [[lindex $ends 0] data_arrival_time] }
    }
  }
  return $figures
}

if {$::env(READBACK_SIDE) eq "block"} {
  # BLOCK
  # The routed block with the parasitics and the functional constraints of its views.
  source flow/open.tcl
  read_spef $views/${top}_$corner_name.spef
  read_constraints $views/${top}_func.sdc
  unset_timing_derate
  set figures [port_timing $inputs $outputs]
  set handle [open $block_file w]
  dict for {item value} $figures { puts $handle [list $item $value] }
  close $handle
  puts "views_readback: block timed at $corner_name, [dict size $figures] figures written to $block_file"
  exit
}

# MACRO
set_thread_count 4
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $views/$top.lef
read_liberty $kit(cells,$corner)
read_liberty $views/${top}_$corner_name.lib

# TOP OF ONE INSTANCE
# The top's ports take the names of the abstract's signal pins and are wired straight through.
set directions {}
set widths {}
foreach mterm [[[ord::get_db] findMaster $top] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} { continue }
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$mterm getName] -> name bit
  dict set directions $name [string tolower [$mterm getIoType]]
  if {$bit ne "" && (![dict exists $widths $name] || $bit >= [dict get $widths $name])} {
    dict set widths $name [expr {$bit + 1}]
  }
}
set verilog $readback/${top}_readback.v
set handle [open $verilog w]
puts $handle "// Written by flow/views_readback.tcl from $top.lef."
puts $handle "module ${top}_readback ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  puts $handle "  $direction $range$name;"
}
puts $handle "  $top u_$top ([join [lmap name [dict keys $directions] { format .%s(%s) $name $name }] {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $verilog
link_design ${top}_readback

# CONSTRAINTS
# The block's own functional constraints apply to the top unchanged, since the ports have the same names. With no
# register in the top, the port budgets refer to the clock ports, which the figures do not depend on.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_timing_derate

# COMPARISON
# A figure passes within 20 ps of the block's, under half of the 50 ps hold uncertainty. On run r12 the two agree
# within 1 ps at every corner, and a model of another corner moves most of these figures by 100 ps or more.
set tolerance 20e-12
set model [port_timing $inputs $outputs]
set block {}
set handle [open $block_file r]
foreach line [split [string trim [read $handle]] "\n"] { dict set block {*}$line }
close $handle
set items {}
foreach {port clock} $inputs {
  foreach check {setup hold} { foreach edge {rise fall} { lappend items "$port $check $edge" } }
}
foreach port $outputs { foreach edge {rise fall} { lappend items "$port clock-to-output $edge" } }
set failed 0
foreach item $items {
  if {![dict exists $model $item] || ![dict exists $block $item]} {
    puts "views_readback: $corner_name $item: [expr {[dict exists $model $item] ? "no block figure" : "no arc in the model"}]"
    incr failed
    continue
  }
  set difference [expr {[dict get $model $item] - [dict get $block $item]}]
  set verdict [expr {abs($difference) <= $tolerance ? "" : ", off"}]
  if {$verdict ne ""} { incr failed }
  puts [format "views_readback: %s %s: model %.3f ns, block %.3f ns, %+d ps%s" $corner_name $item \
    [expr {[dict get $model $item] * 1e9}] [expr {[dict get $block $item] * 1e9}] [expr {round($difference * 1e12)}] \
    $verdict]
}
if {$failed} {
  puts "views_readback: FAIL at $corner_name, $failed of [llength $items] figures more than 20 ps from the block or missing"
  exit 1
}
puts "views_readback: PASS at $corner_name, [llength $items] figures within 20 ps of the block"
