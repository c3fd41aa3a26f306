# BUFFERS AT THE SRAM PINS
# Every SRAM signal pin gets its own buffer just outside the halo, straight across from the pin: an input's buffer
# drives the pin alone, and an output's buffer drives the output's loads. Placement otherwise left the cells of
# these nets up to 255 um from their pins, and routed, the nets broke the pins' limits (run r12: SB2 A_DIN slews up
# to 0.93 ns against 0.595 behind 375 fF of wire, A_DOUT loads up to 76.6 fF against 64). The short net between
# each buffer and its pin is marked dont_touch, so that no later repair removes the buffer and puts the long wire
# back onto the pin. The buffers themselves stay free, since repair_design stops on a net that feeds a dont_touch
# cell (RSZ-3006, run r13). Clock pins belong to the tree, and inputs tied off next to the pin need no buffer.
proc buffer_sram_pins {halo} {
  global cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {int(($halo + 1.0) * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} continue
      set tied 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] in $cells(tie)} { set tied 1 }
      }
      if {$tied || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      lassign [$iterm getAvgXY] - x y
      set y [expr {$y < $middle ? [$box yMin] - $gap : [$box yMax] + $gap}]
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} { error "sram_pins: [$inst getName]/[[$iterm getMTerm] getName] not found by name" }
      if {[$iterm isInputSignal]} {
        set buffer [insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_4 -location $location \
          -buffer_name sram_pin_buffer -net_name sram_pin_net]
      } elseif {[$iterm isOutputSignal]} {
        set buffer [insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_8 \
          -location $location -buffer_name sram_pin_buffer -net_name sram_pin_net]
      } else {
        continue
      }
      set cell [sta::sta_to_db_inst $buffer]
      [[$cell findITerm [expr {[$iterm isInputSignal] ? "X" : "A"}]] getNet] setDoNotTouch 1
      incr count
    }
  }
  return $count
}
