include = ["signoff/breezeway_acs.limits.toml", "signoff/breezeway_acs.bumps.toml"]
design = "designs/breezeway_acs_eco5.json"

[files]
synth = "build/flow/breezeway_acs_eco3/synth.v"
# release 1.3.1's routed top, unchanged, with its GDS streamed again around release 1.4.1's partitions
def = "build/flow/breezeway_acs_eco3/final.def"
gds = "build/flow/breezeway_acs_eco5/final.gds"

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

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2", "u_reset_sync_apb.stage1", "u_reset_sync_apb.stage2"]
modes = ["func"]
reason = "each reset port is asserted asynchronously into its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_channel*.core_rst_n"]
modes = ["func"]
reason = "each partition synchronizes its own core reset, which its own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_register_file.acknowledge_toggle"]
reason = "request and acknowledge toggles of the APB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.apb_reset_flag", "u_register_file.core_reset_flag", "u_apb_bridge.u_sync_core_reset.stage2", "u_register_file.u_sync_apb_reset.stage2"]
reason = "each end's reset flag and its echo, which both resets' handshake holds until the other end answers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_data"]
to = ["u_register_file.command_address", "u_register_file.command_write", "u_register_file.command_data"]
reason = "the request words hold from the request toggle until the acknowledge, and the core end takes them after its synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.response_data", "u_register_file.response_error"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "the response words hold from the acknowledge toggle until the next request, and the APB end takes them after its synchronized toggle"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_in carries no data in func mode, where scan_en holds every scan flip-flop on its functional input"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain's last flip-flop drives scan_out, which nothing samples in func mode"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and every writable field lies in bits 15:0"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "acs_channel"
lef = "build/flow/acs_channel_eco5/acs_channel.lef"
gds = "build/flow/acs_channel_eco5/final.gds"
lib = { slow = "build/flow/acs_channel_eco5/acs_channel_slow.lib", fast = "build/flow/acs_channel_eco5/acs_channel_fast.lib", typical = "build/flow/acs_channel_eco5/acs_channel_typical.lib" }
# release 1.4.1's partition's own sign-off, which the levels check reads for this GDS
report = "build/signoff/acs_channel_eco5/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after the first global placement"

# No [frozen] table: the layout is release 1.3.1's routed top DEF itself, and a frozen check needs a start that
# differs from it. The top's stage checks that DEF against release 1.3.1's digest before it streams the GDS.

[[goal]]
figure = "power_mw"
max = 120
