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
