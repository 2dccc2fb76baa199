include = "signoff/zaratite_jam.limits.toml"
design = "design.json"

[files]
synth = "build/zaratite_jam/synth.v"
def = "build/zaratite_jam/final.def"
gds = "build/zaratite_jam/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zaratite_jam.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zaratite_jam.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "jam_lane"
lef = "build/jam_lane/jam_lane.lef"
gds = "build/jam_lane/final.gds"
lib = { slow = "build/jam_lane/jam_lane_ss.lib", fast = "build/jam_lane/jam_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, on the placed database"

# PORT BUDGETS
[[timing.port]]
name = "rx_word*"
modes = ["shift"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "tx_word*"
modes = ["shift"]
output_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
