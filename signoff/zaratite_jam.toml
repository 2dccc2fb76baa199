include = "signoff/zaratite_jam.limits.toml"
design = "design.json"

# The lane's views: the routed lane's by default; CI's early run points at
# the placed lane's with -D lane_views=build/jam_lane.
[vars]
lane_views = "build/jam_lane/views"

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
lef = "$lane_views/jam_lane.lef"
gds = "build/jam_lane/final.gds"
lib = { slow = "$lane_views/jam_lane_ss.lib", fast = "$lane_views/jam_lane_ff.lib", typical = "$lane_views/jam_lane_tt.lib" }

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

[[timing.port]]
name = "tx_word*"
modes = ["shift"]
output_pct = [0, 40]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# In functional mode the scan ports are timed only so that every chain's ends have a timed path, and they are
# the only ports that this entry budgets there. Their core_clk budget is 30%, because each lane keeps 60%
# for its own path from scan_in to its first flip-flop and the top's port buffer and wire take the rest.
[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.rx_count_gray", "u_tx_word_counter.count_gray"]
reason = "each lane's Gray receive word count and the transmit replica's Gray word count, bit by bit into a two-stage synchronizer of core_clk in the deskew controller"

[[crossing]]
scheme = "reset"
from = ["tx_rst_n"]
to = ["u_tx_reset_core_sync.stage", "u_tx_reset_sync.stage"]
reason = "the asynchronous transmit reset pin, released through reset synchronizers in core_clk and tx_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "u_tx_reset_sync.stage"]
reason = "the asynchronous core reset pin, released through the core_clk reset synchronizer and, with the transmit reset, through the tx_clk one"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["g_rx_reset[*].u_rx_reset_sync.stage"]
reason = "each asynchronous receive reset pin, released into core_clk through a reset synchronizer for the deskew controller"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["g_lane_reset[*].u_core.stage", "u_config_reset.stage", "u_deskew_reset.stage", "u_template_reset.stage", "u_time_reset.stage"]
reason = "the core reset pin clears the core_clk reset synchronizer at once, and the retiming stages behind it take its output as a synchronous reset. Only that assertion, held for four cycles or more, reaches them unsynchronized, and the release comes from the synchronizer"

[[crossing]]
scheme = "other"
from = ["rx_rst_n*"]
to = ["u_lane*.rx_rst_n"]
reason = "each receive reset pin goes straight to its lane, which synchronizes it in rx_clk and core_clk behind its own pin, under the lane's own reset entry"

# POWER
# The release's target for the whole chip on the workload, the lanes counted with their own runs.
[[goal]]
figure = "power_mw"
max = 74
