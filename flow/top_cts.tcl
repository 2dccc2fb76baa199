source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/4_stitched.odb
source $::env(FLOW_DIR)/top_corners.tcl
source $::env(FLOW_DIR)/top_fishbone.tcl
source $platform/setRC.tcl
set_routing_layers -signal M2-$top_top_layer -clock $top_clock_layers
set_wire_rc -clock -layers $top_clock_rc_layers
estimate_parasitics -placement

# PORT BUFFERS
# Every port that switches gets a buffer of its own, as in the lane. Those
# beside the lanes stand in the port columns west and east of them, which
# are opened for them here.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
buffer_ports

# buffer_ports passes over inputs that case analysis holds in some mode,
# such as the resets in shift mode, so every input that still meets logic
# directly gets its buffer here. Clocks and the mode pins are left out.
set db_block [ord::get_db_block]
foreach bterm [$db_block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [regexp {_clk[0-9]*$|^scan_(en|mode)$} $name]} {
    continue
  }
  set loads [$net getITerms]
  set first_master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$first_master getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$db_block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$db_block getDbUnitsPerMicron]}]
  regsub -all {[^A-Za-z0-9_]} $name _ base
  puts "port buffer added on $name, ahead of [llength $loads] loads"
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -location [list $x $y] \
    -buffer_name ${base}_input -net_name ${base}_buffered
}

# Timing repair removes buffers that it finds useless, port buffers too, so
# each port's own buffer is kept as it stands.
set kept 0
foreach bterm [$db_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    set ends [expr {[llength $iterms] == 1 ? $iterms : {}}]
  } else {
    set ends [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  }
  foreach iterm $ends {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set_dont_touch [sta::db_to_sta_inst $inst]
      incr kept
    }
  }
}
puts "port buffers kept: $kept"

# ELECTRICAL REPAIR
# scan_en is held by case analysis in both modes, and repair passes the net
# of such a port by unless -case_ports is given.
repair_design -case_ports -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement

# SCAN ENABLE TREE
set block [ord::get_db_block]
set enable_loads {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict incr enable_loads [[[$inst findITerm SE] getNet] getName]
  }
}
set largest [tcl::mathfunc::max {*}[dict values $enable_loads]]
puts "scan_en: [dict size $enable_loads] nets reach the scan flops, at most $largest flops a net"
if {$largest > $scan_enable_fanout} {
  error "scan_en reaches $largest flops on one net"
}

# FISHBONE FROM THE FLOORPLAN
# The trunk runs east to west through the middle of the band, between the
# two rows of SRAMs, and is driven at the middle of the die.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_bottom 1e12
set band_top 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top [expr {max($band_top, [$box yMax])}]
}
set trunk_y [expr {($band_bottom + $band_top) / 2.0 / $dbu}]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
puts [format "trunk at y %.3f um, driven at x %.3f um" $trunk_y $middle_x]

# SINKS
set srams {}
set lanes {}
set gates {}
set registers {}
foreach iterm [[$block findNet core_clk] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $iterm
  } elseif {[$master isBlock]} {
    lappend lanes $iterm
  } elseif {[string match ICG* [$master getName]] && [sram_behind_gate [$iterm getInst]] ne ""} {
    lappend srams $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "core_clk: [llength $lanes] lanes, [llength $srams] SRAMs, [llength $gates] clock gates,\
  [llength $registers] registers"

# The SRAMs come off the net until the leaf trees stand. The tree builder
# would give them a macro tree of their own, clocked well ahead of the
# registers that they talk to.
foreach iterm $srams {
  $iterm disconnect
}

# ROOT
# The root buffer sits at the port, so that the port drives no long wire,
# and its net feeds the lane ribs, the gate ribs and the trunk driver at the
# middle. As in Implementation of FISHBONE-based clock structure in
# ten-million gates block (sections 2.3 and 2.6), the hardened blocks and the
# registers hang on drivers of their own behind the root, and the two are
# balanced afterwards.
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set root [insert_buffer -buffer_cell $fishbone_root_buffer -net core_clk \
  -location [list 1.0 $port_y] -buffer_name core_clk_root -net_name core_clk_feed]
set feed [[[sta::sta_to_db_inst $root] findITerm Y] getNet]

# LANE RIBS
# Each lane's rib leaves the middle of the trunk for its clock pin, over
# the nearer lane on M7 where it has one to cross.
set fishbone_nets [list $feed]
foreach iterm $lanes {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $fishbone_lane_buffer \
    -load_pins [get_pins [pin_name $iterm]] -location [list $middle_x $trunk_y] \
    -buffer_name core_clk_lane -net_name core_clk_lane]]
  lappend fishbone_nets [[$buffer findITerm Y] getNet]
}

# COLUMNS
# Each run of rows beside the SRAMs is a region: the strips at the die's
# edges, the pin channels and the logic between the pairs. A row that spans
# others (between the two rows of SRAMs) is no region of its own, and its
# registers join the nearest region. The widest region is cut into
# fishbone_columns columns of equal count, and every other region is one
# column.
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set span [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  if {$span ni $spans} {
    lappend spans $span
  }
}
set regions {}
foreach span $spans {
  lassign $span low high
  set inner 0
  foreach other $spans {
    if {$other ne $span && [lindex $other 0] >= $low && [lindex $other 1] <= $high} {
      set inner 1
    }
  }
  if {!$inner} {
    lappend regions $span
  }
}
set regions [lsort -real -index 0 $regions]

set members {}
foreach iterm [concat $registers $gates] {
  set x [lindex [pin_location $iterm] 0]
  set nearest ""
  set best 1e12
  foreach region $regions {
    lassign $region low high
    set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)}]
    if {$distance < $best} {
      set best $distance
      set nearest $region
    }
  }
  dict lappend members $nearest [list $x $iterm]
}

# A region with fewer registers than a leaf cluster joins its neighbour.
foreach region $regions {
  if {![dict exists $members $region] || [llength [dict get $members $region]] >= $clock_cluster_size} {
    continue
  }
  set nearest ""
  set best 1e12
  foreach other [dict keys $members] {
    set distance [expr {abs([lindex $other 0] - [lindex $region 0])}]
    if {$other ne $region && $distance < $best} {
      set best $distance
      set nearest $other
    }
  }
  dict lappend members $nearest {*}[dict get $members $region]
  dict unset members $region
}
set regions [lsort -real -index 0 [dict keys $members]]

set widest [lindex [lsort -real -decreasing -index 0 [lmap region $regions {
  list [expr {[lindex $region 1] - [lindex $region 0]}] $region}]] 0 1]
set columns {}
foreach region $regions {
  set keyed [lsort -real -index 0 [dict get $members $region]]
  set count [expr {$region eq $widest ? $fishbone_columns : 1}]
  for {set column 0} {$column < $count} {incr column} {
    lappend columns [lrange $keyed [expr {$column * [llength $keyed] / $count}] \
      [expr {($column + 1) * [llength $keyed] / $count - 1}]]
  }
  puts [format "region %.2f to %.2f um: %d sinks, %d columns" {*}$region [llength $keyed] $count]
}

# RIBS
# Each column gets a rib north and a rib south of the trunk, at its median.
# Clock gates get ribs of their own, from the middle, fed ahead of the trunk
# driver: a gate and the tree below it take about as long as the trunk
# driver and a rib's tree.
set ribs {}
set gate_ribs {}
foreach column $columns {
  set rib_x [lindex $column [expr {[llength $column] / 2}] 0]
  foreach side {north south} offset [list $row_height [expr {-$row_height}]] {
    foreach kind {register gate} {
      set pins {}
      foreach item $column {
        set iterm [lindex $item 1]
        set y [lindex [pin_location $iterm] 1]
        set is_gate [string match ICG* [[[$iterm getInst] getMaster] getName]]
        if {($side eq "north") == ($y >= $trunk_y) && $is_gate == ($kind eq "gate")} {
          lappend pins $iterm
        }
      }
      if {[llength $pins] == 0} {
        continue
      }
      if {$kind eq "gate"} {
        set cell $fishbone_gate_buffer
        set location [list $middle_x [expr {$trunk_y + $offset}]]
      } else {
        set cell $fishbone_rib_buffer
        set location [list $rib_x [expr {$trunk_y + $offset}]]
      }
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell \
        -load_pins [get_pins [lmap iterm $pins {pin_name $iterm}]] -location $location \
        -buffer_name core_clk_${kind}_rib -net_name core_clk_${kind}_rib]]
      dict set ribs $buffer $pins
      if {$kind eq "gate"} {
        lappend gate_ribs $buffer
      }
      puts [format "%s %s rib for x %.2f um: %d sinks" $side $kind $rib_x [llength $pins]]
    }
  }
}

# TRUNK
set rib_inputs {}
dict for {buffer pins} $ribs {
  if {$buffer ni $gate_ribs} {
    lappend rib_inputs [pin_name [$buffer findITerm A]]
  }
}
set trunk_driver [sta::sta_to_db_inst [insert_buffer -buffer_cell $fishbone_trunk_buffer \
  -load_pins [get_pins $rib_inputs] -location [list $middle_x $trunk_y] \
  -buffer_name core_clk_trunk_driver -net_name core_clk_trunk]]
lappend fishbone_nets [[$trunk_driver findITerm Y] getNet]

# The trunk, the feed and the lane ribs are long and carry the whole
# clock, so they keep twice the spacing from their neighbours. Design and
# Optimization of Multi-trunk Fishbone Clock Tree Structure (section 3)
# widens them instead, but M6 and M7 allow only 0.032 um and then 0.16 um
# and up.
create_ndr -name fishbone -spacing $fishbone_spacing
foreach net $fishbone_nets {
  assign_ndr -ndr fishbone -net [$net getName]
}
detailed_placement

# LEAF TREES
# Trees are built below each register rib and each clock gate, and from the
# port of tx_clk to its lane pins and the top's registers. A gate rib drives
# its few gates as it stands, since a gate and the tree below it already
# take longer than a register rib's tree. rx_clkN meets only its lane's pin.
set tree_nets {}
dict for {buffer pins} $ribs {
  if {![string match core_clk_gate_rib* [$buffer getName]]} {
    lappend tree_nets [[[$buffer findITerm Y] getNet] getName]
  }
  foreach iterm $pins {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
}
clock_tree_synthesis -clk_nets [concat $tree_nets tx_clk] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $::env(OUT_DIR)/cts.rpt

# SRAMS ON THE REGISTER TREE
# Each SRAM's clock gate stands beside its clock pin, fed from the net of a
# buffer of the nearest free-running register's tree, fishbone_sram_level
# levels above the register. Its large clock pin would slow a leaf, and the
# lanes' registers that drive its inputs need it a little early for its hold
# time. The gate is the SRAM's leaf driver and takes the place that a copy of
# that buffer had before the SRAMs were gated, so the SRAM's clock arrives
# as it did then; fishbone_sram_gate is the size whose delay into the SRAM's
# pin comes nearest that buffer's.
set free_registers {}
foreach iterm $registers {
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend free_registers $iterm
  }
}
set rib_buffers [dict keys $ribs]
foreach iterm $srams {
  set gate [$iterm getInst]
  set sram_pin [sram_behind_gate $gate]
  lassign [pin_location $sram_pin] sram_x sram_y
  set nearest ""
  set best 1e12
  foreach register $free_registers {
    lassign [pin_location $register] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  set driver [[[$nearest getNet] getFirstOutput] getInst]
  for {set level 1} {$level < $fishbone_sram_level && $driver ni $rib_buffers} {incr level} {
    set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
  }
  $iterm connect [[$driver findITerm A] getNet]
  $gate swapMaster [[ord::get_db] findMaster $fishbone_sram_gate]
  $gate setLocation [expr {round($sram_x * $dbu)}] [expr {round($sram_y * $dbu)}]
  $gate setPlacementStatus PLACED
  puts "[pin_name $sram_pin]: gate [$gate getName] on the net of [$driver getName],\
    [format %.1f $best] um from [pin_name $nearest]"
}
detailed_placement
estimate_parasitics -placement

# BALANCE
set fishbone_routed 0
set stage [balance_ribs 4]
set target [balance_gates $stage]
raise_ribs $stage $target 3
balance_lanes
balance_srams $stage
freeze_clock_tree

# PORT BUDGETS
set ::clock_tree_built 1
read_modes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $cts_setup_margin
skew_registers
end_edit
freeze_clock_tree
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_scene_slack $::env(OUT_DIR)/cts.slack.tsv
report_sram_paths $::env(OUT_DIR)/cts.sram.txt
report_clock_arrivals $::env(OUT_DIR)/cts.clocks.tsv
foreach scene {ss_func ff_func} {
  report_clock_latency -scenes $scene -digits 1
}
report_design_area
save_stage 5_cts
