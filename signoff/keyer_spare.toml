# Spare cells on release 1.2 (release 1.3)
include = "signoff/keyer.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/spare/flow/6_final.odb"
gds = "build/spare/flow/6_final.gds"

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

# Against release 1.2's database before fill
# The spares are new cells outside the logic, with their inputs tied and
# their outputs open, and the ties are the only new nets. The comparison
# leaves the filler cells out by itself.
[frozen]
start = "build/eco/flow/5_3_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare-cell clusters for later metal-only fixes: new cells with tied inputs and open outputs, in no chain and on no clock"

# Own targets of the ECO, over logic cells
# Cells added: the 942 planned spares (specification, Spare cells) and up to
# 100 buffers of the repair rounds. Nets routed again: a rule-on route of
# release 1.2's database, with no edit and its 19 split nets taken off, gave
# new wires to 358 nets, 198 of them clock nets taken up under their rule.
# The 108 tie nets and their neighbours, and the repair rounds' nets, come on
# top, so the budget is 600.
[[goal]]
figure = "cells_added"
max = 1042

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

# Planted bugs of the key invert, in the patched copy, since the function
# is release 1.2's
[[fault]]
name = "key_invert_ignored"
patch = "tests/faults/key_invert_ignored.patch"
fails = "bench:run/test=invert"

[[fault]]
name = "key_invert_not_read"
patch = "tests/faults/key_invert_not_read.patch"
fails = "bench:run/test=invert"
