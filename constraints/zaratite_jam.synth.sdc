# CORE CLOCK MARGIN
# Synthesis alone times core_clk with 100 ps more setup uncertainty. Its wire and tree estimate came out about
# 80 ps short of the routed top on the deskew trackers' sums, which it had built as ripple chains.
set_clock_uncertainty -setup 130 [get_clocks core_clk]
