# TEST CONTROLS IN THE VIEWS
# The top's shift views are written from the shift SDC without its case analysis, which holds scan_en,
# scan_mode and the reset pins and would leave them with no arc. This file times those ports in its place.

# scan_en switches the chains between shift and capture on the tester's clock, so it gets 40% of the period
# at every clock, from its mean arrival as the scan ports.
foreach clock {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 4000 -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}

# With the synchronizers bypassed, scan_mode and the reset pins drive the registers' resets directly. The
# tester sets them between shifts, so they get the same budget at every clock as scan_en.
set test_controls [get_ports {scan_mode core_rst_n tx_rst_n rx_rst_n*}]
foreach clock {core_clk tx_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 4000 -add_delay $test_controls
    set_input_delay {*}$outside -min 0 -add_delay $test_controls
}
