create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name tx_clk -period 2482 [get_ports tx_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 2482 [get_ports rx_clk$lane]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_max_delay 800 -ignore_clock_latency -through [get_pins {u_lane*/rx_count_gray[*]}] \
    -to [get_cells {u_deskew_controller.g_rx[*].u_tracker.u_sync.stage[*]*}]
set_false_path -hold -through [get_pins {u_lane*/rx_count_gray[*]}] \
    -to [get_cells {u_deskew_controller.g_rx[*].u_tracker.u_sync.stage[*]*}]
set_max_delay 250 -ignore_clock_latency -from [get_cells {u_tx_word_counter.count_gray[*]*}] \
    -to [get_cells {u_deskew_controller.u_tx_tracker.u_sync.stage[*]*}]
set_false_path -hold -from [get_cells {u_tx_word_counter.count_gray[*]*}] \
    -to [get_cells {u_deskew_controller.u_tx_tracker.u_sync.stage[*]*}]
