include = "signoff/jam_lane.limits.toml"
design = "designs/jam_lane.json"

[files]
synth = "build/jam_lane/synth.v"
def = "build/jam_lane/final.def"
gds = "build/jam_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/jam_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jam_lane.shift.sdc"]

# The top's SRAMs stand in the lane's bench, which runs the whole top.
[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, on the placed database"

# PORT BUDGETS
# The lane's own budgets from the plan: 40% of the period on either side of
# every registered core-domain port, about 0.5 ns inside the lane for SRAM
# read data, and the top's rx and tx word budgets at the lane's edges.
[[timing.port]]
name = "rx_word*"
modes = ["func"]
input_ns = [0.10, 1.00]
against = "pin"

[[timing.port]]
name = "rx_word*"
modes = ["shift"]
input_pct = [0, 40]
against = "pin"

[[timing.port]]
name = "tx_word*"
modes = ["func"]
output_ns = [-0.10, 1.10]
against = "pin"

[[timing.port]]
name = "tx_word*"
modes = ["shift"]
output_pct = [0, 40]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"

[[timing.port]]
name = ["dup_rdata*", "tmpl_rdata*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
