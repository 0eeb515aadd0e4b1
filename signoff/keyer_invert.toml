# Key invert ECO on release 1.1 (release 1.2)
include = "signoff/keyer.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/6_final.odb"
gds = "build/eco/flow/6_final.gds"

[[macro]]
name = "fakeram7_2048x39"

# Functional mode first: the power workload and the crossings use it
[[mode]]
name = "func"
sdc = ["constraints/keyer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/keyer_shift.sdc"]

# Clock-domain crossings
# The settings and status words are held stable while their request is
# visible, and are copied on the synchronized request (specification,
# Crossings). In test_mode the reset synchronizers are bypassed, so the
# reset entries hold in the functional mode.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.status_ack", "u_register_port.update_request", "u_settings_load.update_ack", "u_status_send.status_request"]
reason = "four-phase handshakes of the settings update and the status transfer, over two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n"]
to = ["u_pix_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous pixel reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.u_sync.stage1"]
modes = ["func"]
reason = "asynchronous register reset into its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.clip_q", "u_register_port.g_hcoef[*].coef_q", "u_register_port.g_vcoef[*].coef_q", "u_register_port.gain_q", "u_register_port.lines_q", "u_register_port.shadow_level_q", "u_register_port.shadow_x_q", "u_register_port.shadow_y_q", "u_register_port.ctrl_q"]
to = ["u_settings_load.active_rest", "u_settings_load.active_enable"]
reason = "staged settings, held while the update request is visible and copied at an SOF on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_send.sent_events", "u_status_send.sent_frames"]
to = ["u_register_port.sticky_q", "u_register_port.frames_q"]
reason = "status word, held while its request is visible and copied on the synchronized request"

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

# Against release 1.1's database before fill
# The block fills every row, so the filled database has no free site for the
# new cells. The ECO starts before fill and fills again at the end. The
# comparison leaves the filler cells out by itself (an except on them
# matches nothing), so they count in no figure. The two new registers are
# the clock tree's only new sinks.
[frozen]
start = "build/flow/5_3_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_register_port.ctrl_q[5]$_DFF_P_", "u_settings_load.active_rest[275]$_DFF_P_"]
reason = "the CTRL staging and active KEY_INVERT registers are new sinks on existing gated clock leaves"

# Own targets of the ECO, over logic cells
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# Planted bugs of the key invert, in the patched copy
[[fault]]
name = "key_invert_ignored"
patch = "tests/faults/key_invert_ignored.patch"
fails = "bench:run/test=invert"

[[fault]]
name = "key_invert_not_read"
patch = "tests/faults/key_invert_not_read.patch"
fails = "bench:run/test=invert"
