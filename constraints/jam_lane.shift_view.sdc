# TEST CONTROLS IN THE VIEWS
# The lane's shift views are written from the shift SDC without its case analysis, which holds scan_en,
# scan_mode and rx_rst_n and would leave them with no arc. This file times those ports in its place.

# scan_en switches the chains between shift and capture on the tester's clock, so it gets 40% of the period
# at every clock, against the clock pin as the scan ports.
foreach clock {rx_clk tx_clk core_clk} {
    set_input_delay -clock $clock -max 4000 -add_delay [get_ports scan_en]
    set_input_delay -clock $clock -min 0 -add_delay [get_ports scan_en]
}

# With the synchronizers bypassed, scan_mode and rx_rst_n drive the registers' resets directly. The tester
# sets them between shifts, so they get the same budget at every clock as scan_en.
foreach clock {rx_clk tx_clk core_clk} {
    set_input_delay -clock $clock -max 4000 -add_delay [get_ports {scan_mode rx_rst_n}]
    set_input_delay -clock $clock -min 0 -add_delay [get_ports {scan_mode rx_rst_n}]
}
