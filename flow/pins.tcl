# PIN PLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set slots [sram_slots]

# Channel C2 lies between the pin edges of row 2 (CTX, SB2) and row 3 (TH0, TH1).
set c2_bottom [expr {max([[[dict get $slots CTX] getBBox] yMax], [[[dict get $slots SB2] getBBox] yMax]) / double($dbu)}]
set c2_top [expr {min([[[dict get $slots TH0] getBBox] yMin], [[[dict get $slots TH1] getBBox] yMin]) / double($dbu)}]
set logic_east [expr {min([[[dict get $slots SB0] getBBox] xMin], [[[dict get $slots TH4] getBBox] xMin]) / double($dbu)}]

# The core clock and reset enter within 50 um of the southwest corner, from the clock generator there.
place_pin -pin_name clk -layer Metal2 -location [list [expr {$die_x0 + 20.16}] $die_y0] -pin_size {0.3 1.0} -force_to_die_boundary
place_pin -pin_name rst_n -layer Metal2 -location [list [expr {$die_x0 + 30.24}] $die_y0] -pin_size {0.3 1.0} -force_to_die_boundary

set west_top [expr {$die_y0 + ($die_y1 - $die_y0) / 3.0}]
set_io_pin_constraint -region left:[expr {$die_y0 + 20}]-$west_top \
  -pin_names {clk_sample rst_sample_n sample_valid sample_frame sample_data*}
set_io_pin_constraint -region bottom:[expr {$die_x0 + 60}]-[expr {$logic_east - 40}] \
  -pin_names {scan_en test_mode scan_in* scan_out*}
set_io_pin_constraint -region bottom:$logic_east-[expr {$logic_east + 800}] -pin_names {s_axi_* irq}
set_io_pin_constraint -region right:[expr {$c2_bottom + 10}]-[expr {$c2_top - 10}] -pin_names {tap_*}
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
