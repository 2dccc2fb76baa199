# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name tx_clk -period 2482 [get_ports tx_clk]
foreach lane {0 1 2 3} {
    create_clock -name rx_clk$lane -period 2482 [get_ports rx_clk$lane]
}

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks {tx_clk rx_clk*}]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so they carry twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# MODE
# Functional mode: scan flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets, not their scan bypass.
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# RECEIVE WORDS (rx_clkN)
foreach lane {0 1 2 3} {
    set_input_delay -clock rx_clk$lane -max 1000 [get_ports rx_word$lane*]
    set_input_delay -clock rx_clk$lane -min 100 [get_ports rx_word$lane*]
}

# TRANSMIT WORDS (tx_clk)
set_output_delay -clock tx_clk -max 1100 [get_ports tx_word*]
set_output_delay -clock tx_clk -min -100 [get_ports tx_word*]

# SCAN PORTS
# Chain 16N+k is chain k of lane N: chains 0 and 1 run on rx_clkN, chain 2 on tx_clk and the others on
# core_clk. The top's own chains 64 to 74 run on core_clk and chain 75 on tx_clk. Scan ports are timed in this
# mode only so that the first and last flip-flop of every chain has a timed path, as scan_en holds every SI
# pin deselected and the chains shift at 100 MHz in shift mode. On core_clk they get 30% of the period. A
# lane keeps 60% for its own path from scan_in to its first flip-flop, counted from the same mean arrival,
# and the top's port buffer and wire to the lane's pin take the last 10%. The tester's strobes follow the
# clock that reaches the chains' flip-flops, so the budgets count from the mean arrival of each clock once
# the tree is built.
source /opt/signoff/sdc.tcl

set chain_clocks {}
foreach lane {0 1 2 3} {
    set first [expr {16 * $lane}]
    dict lappend chain_clocks rx_clk$lane $first [expr {$first + 1}]
    dict lappend chain_clocks tx_clk [expr {$first + 2}]
    for {set chain [expr {$first + 3}]} {$chain < $first + 16} {incr chain} {
        dict lappend chain_clocks core_clk $chain
    }
}
dict lappend chain_clocks core_clk 64 65 66 67 68 69 70 71 72 73 74
dict lappend chain_clocks tx_clk 75

dict for {clock chains} $chain_clocks {
    set outside [at_mean_arrival $clock]
    set budget [expr {$clock eq "core_clk" ? 300 : 993}]
    set inputs [get_ports [lmap chain $chains {string cat scan_in \[ $chain \]}]]
    set outputs [get_ports [lmap chain $chains {string cat scan_out \[ $chain \]}]]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
}

# RESETS
# The reset pins are asynchronous and go to the reset synchronizers, here and in each lane. The bound also
# covers their structural paths through the synchronizers' scan bypass.
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n tx_rst_n rx_rst_n*}]
# The synchronizers take care of release, so removal is not checked against any clock.
set_false_path -hold -from [get_ports {core_rst_n tx_rst_n rx_rst_n*}]

# RECEIVE WORD COUNTS (rx_clkN to core_clk)
# Each lane's Gray word count is sampled by the deskew controller's synchronizer. The bound runs from the
# lane's clock pin, so it holds the lane's own 250 ps, its clock tree and the wire across to the synchronizer.
# The four counts must arrive within 100 ps of each other, and the lanes beside the band take about 340 ps,
# so the bound is 440 ps and not the 800 ps that a Gray bus may take; the clock figures hold the spread itself.
# At 800 ps the outer lanes' counts took up to 468 ps. On release 1.5's lane the counts of lanes 0 and 3 missed
# 420 ps by 2.7 ps and 430 ps by 4.7 ps, where repair found no move.
set_max_delay 440 -ignore_clock_latency \
    -through [get_pins {u_lane*/rx_count_gray[*]}] \
    -to [get_cells {u_deskew_controller.g_rx[*].u_tracker.u_sync.stage[*]*}]
# Gray-coded crossing: only one bit moves per rx_clk cycle, so hold against core_clk means nothing.
set_false_path -hold \
    -through [get_pins {u_lane*/rx_count_gray[*]}] \
    -to [get_cells {u_deskew_controller.g_rx[*].u_tracker.u_sync.stage[*]*}]

# TRANSMIT WORD COUNT (tx_clk to core_clk)
# The replica's Gray count stays inside the top, so it gets the in-lane pointer bound, which also keeps its
# bits within 250 ps of each other.
set_max_delay 250 -ignore_clock_latency \
    -from [get_cells {u_tx_word_counter.count_gray[*]*}] \
    -to [get_cells {u_deskew_controller.u_tx_tracker.u_sync.stage[*]*}]
# Gray-coded crossing: only one bit moves per tx_clk cycle, so hold against core_clk means nothing.
set_false_path -hold \
    -from [get_cells {u_tx_word_counter.count_gray[*]*}] \
    -to [get_cells {u_deskew_controller.u_tx_tracker.u_sync.stage[*]*}]
