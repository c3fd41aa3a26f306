include = "signoff/che.limits.toml"
design = "design.json"

[files]
synth = "build/che/1_synth.v"
odb = "build/che/6_final.odb"
gds = "build/che/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/che_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/che_shift.sdc"]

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
text = ["else if (drop_sum[16]) drop_count_q <= '1;", "else if (incomplete_sum[16]) incomplete_count_q <= '1;", "if (clear_drop) drop_count_q <= '0;"]
reason = "saturation at 65,535 counted slots needs about 585 dropped slots a slot for a whole frame, beyond any bench run"
