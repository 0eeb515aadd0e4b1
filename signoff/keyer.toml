include = "signoff/keyer.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

# Functional mode first: the power workload and the crossings use it
[[mode]]
name = "func"
sdc = ["constraints/keyer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keyer_shift.sdc"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# Port budgets that the specification leaves to the block
# Scan ports carry no functional data; they get 40% of their clock's period
# each way, which the scan-in and scan-out pads of the top level also assume.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "vin_*"
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "kout_*"
modes = ["shift"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
