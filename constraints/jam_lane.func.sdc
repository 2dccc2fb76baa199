# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name rx_clk -period 2482 [get_ports rx_clk]
create_clock -name tx_clk -period 2482 [get_ports tx_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode: scan flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets, not their scan bypass.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# RECEIVE WORD (rx_clk)
# Referred to the clock pin, as at the top, because the SerDes clock and data arrive together.
set_input_delay -clock rx_clk -max 1000 [get_ports rx_word*]
set_input_delay -clock rx_clk -min 100 [get_ports rx_word*]

# TRANSMIT WORD (tx_clk)
set_output_delay -clock tx_clk -max 1100 [get_ports tx_word*]
set_output_delay -clock tx_clk -min -100 [get_ports tx_word*]

# CORE AND TRANSMIT PORTS TO THE TOP
# Each port gets 40% of the period outside the lane. The top's registers are balanced to the mean clock
# arrival of the lane's registers, so these budgets count from that mean once the clock tree is built.
source /opt/signoff/sdc.tcl

set core_inputs [get_ports {
    tx_rst_n_core core_time* rx_time_ref* rx_ref_count* rx_ref_valid
    tx_slot_time* tx_slot_ref* tx_ref_valid cfg_rd_valid cfg_rd_tag* cfg_rd_data*
    reg_wr_en reg_rd_en reg_addr* reg_wr_data* tmpl_grant tmpl_deny tmpl_length*
}]
set sram_read_data [get_ports {dup_rdata* tmpl_rdata*}]
set core_outputs [get_ports {
    cfg_valid cfg_data* cfg_first cfg_last cfg_bytes* cfg_tag* cfg_fcs_valid cfg_fcs_good
    reg_rd_data* dup_we dup_addr* dup_wdata* tmpl_addr* tmpl_req
}]
set sram_enables [get_ports {dup_ce tmpl_ce}]

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 400 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# The SRAM enables also open each SRAM's clock gate at the top, whose enable is checked at the gate's clock pin,
# one gate delay (up to 50 ps at SS) ahead of the SRAM's, so they leave 50 ps earlier than the other outputs.
set_output_delay {*}$core_outside -max 450 $sram_enables
set_output_delay {*}$core_outside -min 0 $sram_enables

# The core reset reaches the enable of every clock gate in the lane through an inverter and an OR, because each
# gate opens for the synchronous reset. A gate checks its enable at its own clock pin, which leads the registers
# whose mean arrival the budget counts from. The lane's own timing sees that lead once the tree is built, so the
# reset keeps 400 ps outside, and its budget stands alone to be moved if a gate's enable path runs short.
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n_sync]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n_sync]

# SRAM read data leaves the macro 218 ps after the clock, 10% more under derate, and crosses the top, so
# about 500 ps of the period stay inside the lane.
set_input_delay {*}$core_outside -max 500 $sram_read_data
set_input_delay {*}$core_outside -min 0 $sram_read_data

set tx_outside [at_mean_arrival tx_clk]
set_input_delay {*}$tx_outside -max 993 [get_ports tx_rst_n_sync]
set_input_delay {*}$tx_outside -min 0 [get_ports tx_rst_n_sync]

# SCAN PORTS
# Chains 0 and 1 run on rx_clk, chain 2 on tx_clk and chains 3 to 15 on core_clk. Scan inputs and outputs get
# 40% of the period outside, so that the first and last flip-flop of every chain has a timed path in this mode
# too. The chains' neighbours at the top are balanced to the mean arrival of each clock, as for the other
# ports, so the budgets count from that mean. Counted from the clock pin, the hold check at scan_in asked for
# the whole insertion delay of the lane's tree in buffers.
foreach {clock chains budget} {
    rx_clk {0 1} 993
    tx_clk {2} 993
    core_clk {3 4 5 6 7 8 9 10 11 12 13 14 15} 400
} {
    set inputs [get_ports [lmap chain $chains {string cat scan_in \[ $chain \]}]]
    set outputs [get_ports [lmap chain $chains {string cat scan_out \[ $chain \]}]]
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# RESETS
# rx_rst_n is asynchronous and goes to the receive reset synchronizers of both rx_clk and core_clk. The
# bound also covers its structural paths through the synchronizers' scan bypass.
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n]
# The synchronizers take care of release, so removal is not checked against any clock.
set_false_path -hold -from [get_ports rx_rst_n]

# The core reset enters rx_clk from its own register. The scan path out of that register stays in core_clk
# and keeps its own checks.
set_max_delay 800 -ignore_clock_latency -from [get_cells {core_reset_copy*}] -to [get_clocks rx_clk]
# Reset crossing into rx_clk: the synchronizer takes care of release, so hold means nothing here.
set_false_path -hold -from [get_cells {core_reset_copy*}] -to [get_clocks rx_clk]

# ELASTIC BUFFER (rx_clk to core_clk)
# Gray pointers get 250 ps, which also keeps the bits of each pointer within 250 ps of each other.
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_elastic_buffer.write_pointer_gray[*]*}] \
    -to [get_cells {u_elastic_buffer.u_write_pointer_sync.stage[*]*}]
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_elastic_buffer.read_pointer_gray[*]*}] \
    -to [get_cells {u_elastic_buffer.u_read_pointer_sync.stage[*]*}]
# Gray pointers cross asynchronous clocks: only one bit moves at a time, so hold means nothing here.
set_false_path -hold \
    -from [get_cells {u_elastic_buffer.write_pointer_gray[*]*}] \
    -to [get_cells {u_elastic_buffer.u_write_pointer_sync.stage[*]*}]
set_false_path -hold \
    -from [get_cells {u_elastic_buffer.read_pointer_gray[*]*}] \
    -to [get_cells {u_elastic_buffer.u_read_pointer_sync.stage[*]*}]

# The ready flags change once after each reset and are synchronized like the pointers.
set_max_delay 800 -ignore_clock_latency \
    -from [get_cells {u_elastic_buffer.write_ready*}] -to [get_cells {u_elastic_buffer.u_write_ready_sync.stage[*]*}]
set_max_delay 800 -ignore_clock_latency \
    -from [get_cells {u_elastic_buffer.read_ready*}] -to [get_cells {u_elastic_buffer.u_read_ready_sync.stage[*]*}]
# Single-bit flags into a synchronizer: hold against the other clock means nothing here.
set_false_path -hold \
    -from [get_cells {u_elastic_buffer.write_ready*}] -to [get_cells {u_elastic_buffer.u_write_ready_sync.stage[*]*}]
set_false_path -hold \
    -from [get_cells {u_elastic_buffer.read_ready*}] -to [get_cells {u_elastic_buffer.u_read_ready_sync.stage[*]*}]

# An entry is read only after its write pointer has passed the synchronizer, two core cycles or more after
# it was written, so its data get no more than 800 ps.
set_max_delay 800 -ignore_clock_latency \
    -from [get_cells {u_elastic_buffer.g_entry[*].entry[*]*}] -to [get_cells {u_elastic_buffer.rd_data[*]*}]
# Entry data is stable while the reader takes it, so hold against the writer's clock means nothing here.
set_false_path -hold \
    -from [get_cells {u_elastic_buffer.g_entry[*].entry[*]*}] -to [get_cells {u_elastic_buffer.rd_data[*]*}]

# TRANSMIT BUFFER (core_clk to tx_clk)
# Gray pointers get 250 ps, which also keeps the bits of each pointer within 250 ps of each other.
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_tx_buffer.write_pointer_gray[*]*}] \
    -to [get_cells {u_tx_buffer.u_write_pointer_sync.stage[*]*}]
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_tx_buffer.read_pointer_gray[*]*}] \
    -to [get_cells {u_tx_buffer.u_read_pointer_sync.stage[*]*}]
# Gray pointers cross asynchronous clocks: only one bit moves at a time, so hold means nothing here.
set_false_path -hold \
    -from [get_cells {u_tx_buffer.write_pointer_gray[*]*}] \
    -to [get_cells {u_tx_buffer.u_write_pointer_sync.stage[*]*}]
set_false_path -hold \
    -from [get_cells {u_tx_buffer.read_pointer_gray[*]*}] \
    -to [get_cells {u_tx_buffer.u_read_pointer_sync.stage[*]*}]

# The ready flags change once after each reset and are synchronized like the pointers.
set_max_delay 800 -ignore_clock_latency \
    -from [get_cells {u_tx_buffer.write_ready*}] -to [get_cells {u_tx_buffer.u_write_ready_sync.stage[*]*}]
set_max_delay 800 -ignore_clock_latency \
    -from [get_cells {u_tx_buffer.read_ready*}] -to [get_cells {u_tx_buffer.u_read_ready_sync.stage[*]*}]
# Single-bit flags into a synchronizer: hold against the other clock means nothing here.
set_false_path -hold \
    -from [get_cells {u_tx_buffer.write_ready*}] -to [get_cells {u_tx_buffer.u_write_ready_sync.stage[*]*}]
set_false_path -hold \
    -from [get_cells {u_tx_buffer.read_ready*}] -to [get_cells {u_tx_buffer.u_read_ready_sync.stage[*]*}]

# An entry is read only after its write pointer has passed the synchronizer, two tx cycles or more after
# it was written, so its data get no more than 800 ps.
set_max_delay 800 -ignore_clock_latency \
    -from [get_cells {u_tx_buffer.g_entry[*].entry[*]*}] -to [get_cells {u_tx_buffer.rd_data[*]*}]
# Entry data is stable while the reader takes it, so hold against the writer's clock means nothing here.
set_false_path -hold \
    -from [get_cells {u_tx_buffer.g_entry[*].entry[*]*}] -to [get_cells {u_tx_buffer.rd_data[*]*}]

# EVENTS (rx_clk and tx_clk to core_clk)
# Receive and transmit events cross as toggles, and the lock state as a level, each through a synchronizer.
set_max_delay 800 -ignore_clock_latency \
    -from [get_cells {bad_header_toggle* lock_lost_toggle* u_block_lock.locked*}] \
    -to [get_cells {u_bad_header_sync.stage[*]* u_lock_lost_sync.stage[*]* u_locked_sync.stage[*]*}]
set_max_delay 800 -ignore_clock_latency \
    -from [get_cells {late_toggle*}] -to [get_cells {u_late_sync.stage[*]*}]
# Toggles and levels into synchronizers: hold against the other clock means nothing here.
set_false_path -hold \
    -from [get_cells {bad_header_toggle* lock_lost_toggle* u_block_lock.locked*}] \
    -to [get_cells {u_bad_header_sync.stage[*]* u_lock_lost_sync.stage[*]* u_locked_sync.stage[*]*}]
set_false_path -hold \
    -from [get_cells {late_toggle*}] -to [get_cells {u_late_sync.stage[*]*}]

# RECEIVE WORD COUNT (rx_clk to the top)
# The count goes straight from its register to the deskew controller's synchronizer in the top. The lane keeps
# 250 ps of the bus's 800 ps, the top the rest for the clock tree and the wire.
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_rx_gearbox.word_count_gray[*]*}] -to [get_ports {rx_count_gray[*]}]
# Gray-coded output to another clock: only one bit moves at a time, so hold means nothing here.
set_false_path -hold \
    -from [get_cells {u_rx_gearbox.word_count_gray[*]*}] -to [get_ports {rx_count_gray[*]}]
