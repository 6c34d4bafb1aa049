include = "signoff/acs_channel.limits.toml"
design = "designs/acs_channel.json"

[files]
synth = "build/flow/acs_channel/synth.v"
def = "build/flow/acs_channel/final.def"
gds = "build/flow/acs_channel/final.gds"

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
