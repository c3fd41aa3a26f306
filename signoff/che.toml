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
