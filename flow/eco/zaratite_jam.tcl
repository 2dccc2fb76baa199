# SRAM CLOCKS
# The tree and routing stages set each SRAM's clock on estimated wires. On
# extracted wires a last trim of its gate brings it within a few ps.
source $::env(FLOW_DIR)/top_fishbone.tcl
trim_srams
