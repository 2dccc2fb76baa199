source $::env(FLOW_DIR)/load.tcl

read_db $::env(BASE)
source $::env(FLOW_DIR)/corners.tcl
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-$lane_top_layer -clock $clock_layers

set block [ord::get_db_block]
set report [open $::env(OUT_DIR)/metal_change.rpt w]

# Names from the written netlist carry plain brackets, the database's escaped ones.
proc find_object {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$object eq "NULL"} {
    error "no [string tolower $kind] $name in the base"
  }
  return $object
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# PATCH TABLE
set gates {}
set file [open $::env(PATCH)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line "\t"] gate function inputs loads
  lappend gates [list $gate $function $inputs $loads]
}
close $file

# SPARES
# A NOR2 is a NOR2 spare, or an AOI21 or AOI22 spare with the inputs of each AND tied together, and a
# NAND2 a NAND2 spare or an OAI21 with its OR inputs tied. An inverter is an INV spare, or a NAND2 or NOR2
# with both inputs tied. The nearest free spare to the gate's pins is taken, another form only where it
# lies 3 um nearer.
set forms {
  NOR2 {NOR2 {0 {A {0} B {1}}} AOI21 {3000 {A1 {0} A2 {0} B {1}}} AOI22 {3000 {A1 {0} A2 {0} B1 {1} B2 {1}}}}
  NAND2 {NAND2 {0 {A {0} B {1}}} OAI21 {3000 {A1 {0} A2 {0} B {1}}}}
  INV {INV {0 {A {0}}} NAND2 {3000 {A {0} B {0}}} NOR2 {3000 {A {0} B {0}}}}
}

# An x1 spare gate drives at most this many pins. Past it the gate drives
# a cluster's BUFx4 alone, and the buffer drives the loads: a NOR2x1 into
# 29 pins gave a 239 ps slew and missed setup at SS by 8 ps.
set spare_gate_loads 16
set spares {}
foreach inst [$block getInsts] {
  if {[string match $::env(SPARES) [$inst getName]]} {
    regexp {^([A-Z0-9]+)x} [[$inst getMaster] getName] -> kind
    lappend spares [list $inst $kind]
  }
}
puts $report "spares in the base: [llength $spares]"
if {[llength $spares] == 0} {
  error "the base has no cells named $::env(SPARES)"
}

set used {}
set touched {}
set rerouted {}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
  }
}

global_route -start_incremental

foreach gate $gates {
  lassign $gate name function inputs loads
  set input_nets [lmap input $inputs {find_object Net $input}]
  set load_pins {}
  set points {}
  foreach load $loads {
    regexp {^(.*)/([^/]+)$} $load -> inst_name pin_name
    set inst [find_object Inst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "no pin $load in the base"
    }
    lappend load_pins $iterm
    lappend points [centre $inst]
  }
  foreach net $input_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [centre [$iterm getInst]]
      }
    }
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  # Nearest free spare of a usable kind
  set best ""
  set best_cost 1e18
  foreach spare $spares {
    lassign $spare inst kind
    if {[lsearch -exact $used [$inst getName]] >= 0 || ![dict exists $forms $function $kind]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set cost [expr {abs($spare_x - $x) + abs($spare_y - $y) + [lindex [dict get $forms $function $kind] 0]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $spare
    }
  }
  if {$best eq ""} {
    error "no free spare for $name ($function)"
  }
  lassign $best spare kind
  lappend used [$spare getName]
  $spare setDoNotTouch 0

  # Spare inputs from their ties to the patch's nets
  dict for {pin index} [lindex [dict get $forms $function $kind] 1] {
    set iterm [$spare findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect [lindex $input_nets $index]
  }
  foreach net $input_nets {
    touch $net
  }
  set output [odb::dbNet_create $block $name]
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      touch [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
    }
  }
  touch $output

  # A gate with many loads drives the nearest free spare buffer
  set load_net $output
  set buffer_text ""
  if {[llength $load_pins] > $spare_gate_loads} {
    set buffer ""
    set buffer_cost 1e18
    foreach candidate $spares {
      lassign $candidate inst kind
      if {$kind ne "BUF" || [lsearch -exact $used [$inst getName]] >= 0} {
        continue
      }
      lassign [centre $inst] buffer_x buffer_y
      set cost [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$cost < $buffer_cost} {
        set buffer_cost $cost
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      error "no free spare buffer for $name"
    }
    lappend used [$buffer getName]
    $buffer setDoNotTouch 0
    set iterm [$buffer findITerm A]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
    set load_net [odb::dbNet_create $block ${name}_buffered]
    set iterm [$buffer findITerm Y]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $load_net
    touch $load_net
    lassign [centre $buffer] buffer_x buffer_y
    set buffer_text [format ", through %s at %.2f %.2f um" [$buffer getName] \
      [expr {$buffer_x / 1000.0}] [expr {$buffer_y / 1000.0}]]
  }

  # Loads from the old nets to the new one
  foreach iterm $load_pins {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $load_net
  }
  lassign [centre $spare] spare_x spare_y
  set line [format "%s %s: %s (%s) at %.2f %.2f um, %.2f um from its pins' centre; inputs %s; %d loads%s" \
    $name $function [$spare getName] [[$spare getMaster] getName] [expr {$spare_x / 1000.0}] \
    [expr {$spare_y / 1000.0}] [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / 1000.0}] $inputs \
    [llength $load_pins] $buffer_text]
  puts $report $line
  puts "metal change: $line"
}

# INCREMENTAL ROUTING
# Only the nets whose pins changed lose their wires. A clock net among them would lose its tree's
# routing, so the stage stops instead.
dict for {name net} $touched {
  if {[$net getSigType] ne "SIGNAL"} {
    error "net $name is of type [$net getSigType], which a metal-only change must not reroute"
  }
  if {[$net isSpecial]} {
    error "net $name is special, which a metal-only change must not reroute"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $report "nets rerouted: [dict size $touched]"
set names [open $::env(OUT_DIR)/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $report "  $name"
  puts $names $name
}
close $names

set names [open $::env(OUT_DIR)/used_spares.txt w]
foreach name [lsort $used] {
  puts $names $name
}
close $names

# The patched layout with the changed nets unrouted, for routing with every other wire held
write_def $::env(OUT_DIR)/patched.def

global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.rpt
detailed_route -output_drc $::env(OUT_DIR)/route.drc.rpt -verbose 1
puts $report "antenna violations without holding: [check_antennas -report_file $::env(OUT_DIR)/antenna.rpt]"

# The router's own result, with whatever else it moved
write_def $::env(OUT_DIR)/routed.def
close $report
