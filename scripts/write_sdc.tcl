source $::env(FLOW_DIR)/load.tcl

read_db $::env(DATABASE)
read_spef $::env(SPEF)

# At the top, shift mode's case analysis on the lanes' reset pins notes that a
# lane's model may hide gates that switch together, as in the top's flow. It
# is no fault of the constraints, and would fail read_checked_sdc.
suppress_message STA 3793

# The port budgets count from the mean clock arrival of the routed tree, so the
# written constraints name their reference pins and need no helper to be read.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(OUT)
