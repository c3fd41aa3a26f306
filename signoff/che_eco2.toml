# Release 1.3: release 1.2 with the scheduler's pick held back in a cycle that drops waiting slots (eco2/), made on
# the routed database of release 1.2.
include = ["signoff/che.limits.toml", "$power_sources", "eco2/che_eco2_frozen.toml"]
design = "eco2/che_eco2.json"

[vars]
flow_build = "build/che"
base = "build/che_eco1"
build = "build/che_eco2"
odb = "$build/eco2_final.odb"
gds = "$build/eco2_final.gds"
power_sources = "$flow_build/power_sources.toml"

[files]
synth = "$build/1_synth.v"
odb = "$odb"
gds = "$gds"

# The ECO starts from release 1.2's final database and keeps its ports, pins, outline, placement and clock tree.
# The exceptions, in the included file that eco/cone.py writes from the patch's cone, are the gates of the old
# cone, which the patch removes.
[frozen]
start = "$base/eco1_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the scheduler repair replaces the cone of the pick's valid and group registers"

# ECO BOUNDS
# Derived in the plan (section Functional ECO: scheduler pick, Bounds) from the patch's cone and the trial of the
# stage on release 1.1's database: 340 cells added by the stage before repair (167 gates of the cone, 155 buffers
# at the start nets that it reads, 18 fanout buffers), 349 in the trial, the 127 gates of the old cone removed, no
# start cell resized or moved, about 950 nets rerouted in the trial.
[[goal]]
figure = "cells_added"
max = 384

[[goal]]
figure = "cells_removed"
max = 127

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1150

# The kit's main rules only, as at a release of a block of this size.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/che_shift.sdc"]

# In func the scan ports carry the chip's functional budget for test pins: the chains do not shift, scan_in is
# held out of every capture by scan_en, and scan_out is a register's output. The specification budgets them in
# shift only; this entry gives func the same window as the SDC (flow/che_func.sdc, scan ports).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The sources are where the chip's TopMetal2 straps cross the TopMetal1 straps, in the included file.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after placement; the RTL keeps the scan ports with outputs tied low"

[[coverage.exclude]]
module = "che_context"
text = ["default: restore_state_q <= RESTORE_IDLE;"]
reason = "the restore state register holds only its named states, so the default arm is reached only from an illegal state"

[[coverage.exclude]]
module = "che_context"
text = ["if (record_q[0].valid) begin", "2'b11: begin", "record_q[0] <= record_q[1].valid ? record_now[1] : record_new;", "record_q[1] <= record_q[1].valid ? record_new : '0;"]
reason = "a job taken and a save in the same cycle never meet: the save is flagged at read 639 of a pass and the array takes the next job no earlier than read 642"

[[coverage.exclude]]
module = "che_postproc"
text = ["if (step_fire) begin"]
reason = "estimates arrive one a cycle ahead of the filter steps, so the filter never waits for one"

[[coverage.exclude]]
module = "che_regs"
text = ["else if (drop_sum[16]) drop_count_q <= '1;", "else if (incomplete_sum[16]) incomplete_count_q <= '1;"]
reason = "the counters saturate only at 65,535 counted slots, which takes hundreds of slot times of drops or hundreds of lost frame positions, far beyond any bench run"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_async_fifo.rd_gray_q", "u_async_fifo.u_sync_wr_ptr.d"]
to = ["u_async_fifo.u_sync_*_ptr.stage1_q"]
reason = "the crossing FIFO's Gray-coded pointers, one bit changing per push or pop (synthesis names the write pointer after its synchronizer's input)"

[[crossing]]
scheme = "synchroniser"
from = ["overflow_toggle", "strobe_error_toggle"]
to = ["u_sample_buffer.u_sync_*.stage1_q"]
reason = "sample-domain status events, each a level that toggles once per event and is counted on its edge in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_fifo_wr.stage_q[3]"]
to = ["u_async_fifo.u_sync_wr_reset.stage1_q"]
reason = "the FIFO's write-side reset, released in clk_sample, is taken into clk by a two-stage synchronizer, so that the read side has seen the write side in reset before it presents words"

[[crossing]]
scheme = "qualified"
from = ["u_async_fifo.storage_q"]
to = ["u_sample_buffer.hold_*"]
reason = "FIFO words are read into the holding register only at a read address behind the synchronized write pointer, so a word has settled before it is taken"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_*"]
modes = ["func"]
reason = "the core reset reaches the clk domain and the FIFO's two sides only through the reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n"]
to = ["u_rst_*"]
modes = ["func"]
reason = "the sample reset reaches the clk_sample domain and the FIFO's two sides only through the reset synchronizers"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every access is one aligned 32-bit word, so the slave ignores the protection type and the byte offset"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, and both have a low bit of 0"

[[allow]]
what = "constant_output"
names = ["tap_data[25]", "tap_data[26]", "tap_data[27]", "tap_data[28]", "tap_data[29]", "tap_data[30]", "tap_data[31]",
  "tap_data[57]", "tap_data[58]", "tap_data[59]", "tap_data[60]", "tap_data[61]", "tap_data[62]", "tap_data[63]"]
reason = "bits 31 to 25 of each 32-bit half of a beat are zero in the header and in every tap field"
