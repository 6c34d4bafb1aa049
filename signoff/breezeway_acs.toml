include = "signoff/breezeway_acs.limits.toml"
design = "designs/breezeway_acs.json"

[files]
synth = "build/flow/breezeway_acs/synth.v"
def = "build/flow/breezeway_acs/final.def"
gds = "build/flow/breezeway_acs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/breezeway_acs.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/breezeway_acs.shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "acs_channel"
lef = "build/flow/acs_channel/acs_channel.lef"
gds = "build/flow/acs_channel/final.gds"
lib = { slow = "build/flow/acs_channel/acs_channel_slow.lib", fast = "build/flow/acs_channel/acs_channel_fast.lib", typical = "build/flow/acs_channel/acs_channel_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after the first global placement"
