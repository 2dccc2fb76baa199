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
name = ["dup_rdata*", "tmpl_rdata*"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[crossing]]
scheme = "synchroniser"
from = ["bad_header_toggle", "late_toggle", "lock_lost_toggle", "u_block_lock.locked", "u_elastic_buffer.read_pointer_gray", "u_elastic_buffer.write_pointer_gray", "u_tx_buffer.read_pointer_gray", "u_tx_buffer.write_pointer_gray"]
reason = "event toggles, the lock level and the Gray pointers of both FIFOs, each bit through a two-stage synchronizer of the reading clock"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_reset_core_sync.stage", "u_rx_reset_sync.stage"]
reason = "the asynchronous receive reset pin, released through reset synchronizers in rx_clk and core_clk"

[[crossing]]
scheme = "reset"
from = ["core_reset_copy", "u_elastic_buffer.read_ready", "u_elastic_buffer.write_ready", "u_tx_buffer.read_ready", "u_tx_buffer.write_ready"]
reason = "the core reset into rx_clk through a reset synchronizer, and each FIFO end's ready flag, which only follows its own reset, through a synchronizer of the other end's clock"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].entry"]
to = ["u_elastic_buffer.rd_data"]
reason = "receive FIFO words, read in core_clk only from entries that the synchronized write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_tx_buffer.g_entry[*].entry"]
to = ["u_tx_buffer.rd_data"]
reason = "transmit FIFO words, read in tx_clk only from entries that the synchronized write pointer has passed"
