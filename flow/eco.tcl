source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/7_route.odb
if {$::env(LEVEL) eq "top"} {
  source $::env(FLOW_DIR)/top_corners.tcl
  set top_layer $top_top_layer
  set clock_layers $top_clock_layers
} else {
  source $::env(FLOW_DIR)/corners.tcl
  set top_layer $lane_top_layer
}
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_layer -clock $clock_layers

set block [ord::get_db_block]
set report [open $::env(OUT_DIR)/eco.rpt w]

# EXTRACTED TIMING
proc extract {name} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT_DIR)/$name.spef
  read_spef $::env(OUT_DIR)/$name.spef
}

proc limit_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc pins {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "-" : [$net getName]}]
  }
  return $nets
}

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [pins $inst]]
  }
  return $cells
}

# ROUNDS
# Each round times the layout on extracted wires, repairs it and routes the
# changed nets. New wires can read worse extracted than estimated, so a
# round follows until one finds nothing to repair, at most three.
extract eco.before
report_scene_slack $::env(OUT_DIR)/eco.before.slack.tsv
puts $report "limit violations before [limit_violations]"
set total 0
for {set round 1} {$round <= 3} {incr round} {
  set before [snapshot]
  global_route -start_incremental

  # METAL-ONLY CHANGES
  # A later change that keeps the base layers goes into the level's change
  # file as plain commands on this database.
  if {$round == 1} {
    source $::env(ECO_CHANGES)
    report_scene_slack $::env(OUT_DIR)/eco.changed.slack.tsv
  }

  # REPAIR
  # Only what sign-off would fail is repaired, so a clean layout is left as
  # it is. Electrical repair also buffers long wires and nets over the lanes
  # that meet every limit, and at the top each round of that found as many
  # again, so it runs only on a slew, capacitance or fanout miss. At a hold
  # margin of 0 the repair also pads endpoints that meet hold narrowly, so
  # the margin stands a hundredth of a picosecond below.
  if {[limit_violations] > 0} {
    repair_design
  }
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin -0.01
  detailed_placement
  check_placement -verbose

  # CHANGES
  set added 0
  set resized 0
  set moved 0
  set rewired 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [list [[$inst getMaster] getName] [$inst getLocation] [pins $inst]] master location nets
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne $master} {
      incr resized
    } elseif {[lindex [dict get $before $name] 1] ne $location} {
      incr moved
    } elseif {[lindex [dict get $before $name] 2] ne $nets} {
      incr rewired
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set changed [expr {$added + $removed + $resized + $moved + $rewired}]
  set line "round $round: cells added $added, removed $removed, resized $resized, moved $moved,\
    rewired $rewired; nets rerouted [dict size $touched]"
  puts $report $line
  puts "eco: $line"
  # A repair that tries a change and takes it back can leave the nets it
  # touched without their wires, and no cell then reads as changed.
  set unwired {}
  if {$changed == 0} {
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] eq "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set touched [$net getName] $net
        lappend unwired [$net getName]
      }
    }
    if {[llength $unwired] == 0} {
      global_route -end_incremental
      break
    }
    set line "round $round: [llength $unwired] nets without wires after the repair, routed again: [join $unwired { }]"
    puts $report $line
    puts "eco: $line"
    incr total [llength $unwired]
  }
  incr total $changed

  # INCREMENTAL ROUTING
  # The router keeps every wire it finds, so the nets whose pins changed or
  # moved lose theirs first.
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $::env(OUT_DIR)/congestion.eco.rpt
  set_thread_count $route_threads
  detailed_route -output_drc $::env(OUT_DIR)/eco.drc.rpt -verbose 1
  set_thread_count 4
  extract eco.after
  report_scene_slack $::env(OUT_DIR)/eco.after.slack.tsv
}

# A layout with nothing to repair is handed on as it came.
if {$total == 0} {
  puts $report "nothing to repair, database unchanged"
  puts "eco: nothing to repair, database unchanged"
  file copy -force $::env(OUT_DIR)/7_route.odb $::env(OUT_DIR)/8_eco.odb
  file copy -force $::env(OUT_DIR)/eco.before.slack.tsv $::env(OUT_DIR)/eco.after.slack.tsv
  foreach copy {8_eco.odb eco.after.slack.tsv} {
    file mtime $::env(OUT_DIR)/$copy [clock seconds]
  }
} else {
  if {$changed > 0} {
    puts $report "changes left after round 3"
  }
  puts $report "limit violations after [limit_violations]"
  save_stage 8_eco
}
close $report
