source $::env(FLOW_DIR)/load.tcl

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

# DESIGN
# The lane's netlist is read once and linked under every instance, each with its own copy of the parasitics.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier zaratite_jam
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}

# CONSTRAINTS
# A top without its clock tree has each clock port wired straight to its sinks, which the port's driving cell
# cannot drive in any useful time. Its clock ports then keep an ideal driver, so that the lanes' own trees are
# timed against an ideal top.
set text [read [set file [open $::env(TOP_SDC)]]]
close $file
if {$::env(TOP_SPEF) eq ""} {
  if {![regsub -all {(set_driving_cell [^\n]*\[all_inputs)\]} $text {\1 -no_clocks]} text]} {
    error "$::env(TOP_SDC) sets no driving cell on all inputs"
  }
  puts "note: the top has no parasitics, so its wires and clock ports are ideal"
}
set file [open $::env(REPORT).sdc w]
puts $file $text
close $file

# With a routed top the port budgets count from the mean clock arrival, as sign-off reads them.
if {$::env(TOP_SPEF) ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT).sdc
set_propagated_clock [all_clocks]

# The top's constraints bound every crossing through a lane's ports. Crossings that stay inside a lane come
# from the lane's own constraints, once for each instance, with its cells and receive clock renamed.
proc lane_cells {patterns} {
  global lane
  return [lmap pattern $patterns {string cat $lane / $pattern}]
}

set text [read [set file [open $::env(LANE_SDC)]]]
close $file
regsub -all {\\\n\s*} $text " " text
set carried 0
foreach lane $lanes {
  set clock rx_clk[string index $lane end]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_(max_delay|false_path|multicycle_path)\s} $line] || [string match *get_ports* $line]} {
      continue
    }
    regsub -all {get_cells \{([^\}]*)\}} $line {get_cells [lane_cells {\1}]} line
    regsub -all {get_clocks rx_clk\y} $line "get_clocks $clock" line
    eval $line
    incr carried
  }
}
puts "lane exceptions carried: $carried"
