include = "signoff/acs_channel.limits.toml"
design = "designs/acs_channel_eco5.json"

[files]
synth = "build/flow/acs_channel_eco5/synth.v"
def = "build/flow/acs_channel_eco5/final.def"
gds = "build/flow/acs_channel_eco5/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acs_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acs_channel.shift.sdc"]

# port budgets of the partition, derived from the top's in constraints/acs_channel.func.sdc
[[timing.port]]
name = "psum_*"
modes = ["func"]
output_ns = [-0.03, 0.45]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_ns = [-0.03, 0.62]

[[timing.port]]
name = "cfg_enable"
modes = ["func"]
input_ns = [-0.02, 0.62]

[[timing.port]]
name = ["even_data*", "even_valid", "even_marker", "odd_data*", "odd_valid", "odd_marker"]
modes = ["func"]
input_ns = [-0.1, 2.95]
against = "pin"

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "even_rst_n", "odd_rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2", "u_reset_sync_even.stage1", "u_reset_sync_even.stage2", "u_reset_sync_odd.stage1", "u_reset_sync_odd.stage2"]
modes = ["func"]
reason = "each reset port is asserted asynchronously into its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_even_buffer.write_gray", "u_odd_buffer.write_gray", "u_even_buffer.read_gray", "u_odd_buffer.read_gray"]
reason = "Gray-coded elastic-buffer pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_even_buffer.flush", "u_odd_buffer.flush", "u_even_buffer.write_ack", "u_odd_buffer.write_ack"]
reason = "level handshake of the elastic buffers' reset, held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_even.stage2", "u_reset_sync_odd.stage2"]
reason = "a lane's synchronized reset enters the running core side through a plain two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_even_buffer.storage", "u_odd_buffer.storage"]
to = ["u_even_buffer.head_word", "u_odd_buffer.head_word"]
reason = "a stored word is read only once the synchronized write pointer shows it, and it is held from its write until its slot is freed"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in carries no data in func mode, where scan_en holds every scan flip-flop on its functional input"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# the bench tests the partition where it stands in the top
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after the first global placement"

# release 1.4's routed partition as make rebuilds it. The inverter behind each word register becomes a buffer of the
# same width in its own site, and no cell is added, removed or moved.
[frozen]
start = "build/flow/acs_channel_eco4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

[[goal]]
figure = "power_mw"
max = 19

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 12
