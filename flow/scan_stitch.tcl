source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/3_spares.odb
read_checked_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]

set chain_clocks [set $::env(LEVEL)_scan_chains]

# SPARE FLOPS
# A spare flop has its clock pin tied low and no function until an ECO
# takes it, so it joins no chain.
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_flops [$inst getName]
  }
}
set unchained [open $::env(OUT_DIR)/scan_unchained.tsv w]
puts $unchained "instance\tcell\treason"
foreach name [lsort $spare_flops] {
  puts $unchained "$name\t[[[$block findInst $name] getMaster] getName]\tspare flop, clock pin tied low"
}
close $unchained
puts "spare flops left off the chains: [llength $spare_flops]"

# FLOPS BY CLOCK
set clock_of {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getName] in $spare_flops} {
      continue
    }
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[dict exists $clock_of [$inst getName]]} {
        error "scan flop [$inst getName] is clocked by more than one clock"
      }
      lappend flops($clock) $inst
      dict set clock_of [$inst getName] $clock
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $clock_of [$inst getName]]} {
    error "scan flop [$inst getName] has no chain clock"
  }
}

# A chain may end only on a flop whose data comes from its own clock: flops
# of that clock, ties, or ports and macro pins timed from that clock. That
# keeps the first stage of every synchronizer, and any other capture from
# another clock or an asynchronous input, off the scan outputs.
proc clean_end {inst clock} {
  global clock_of
  set data [sta::db_to_sta_pin [$inst findITerm D]]
  foreach pin [get_fanin -to $data -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      set source [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set name [$source getName]
      if {[string match TIE* [[$source getMaster] getName]]} {
        continue
      }
      if {[dict exists $clock_of $name]} {
        if {[dict get $clock_of $name] ne $clock} {
          return 0
        }
        continue
      }
    }
    set paths [find_timing_paths -from $pin -to $data -path_delay max]
    if {[llength $paths] == 0} {
      return 0
    }
    set launch [get_property [lindex $paths 0] startpoint_clock]
    if {$launch eq "" || [get_name $launch] ne $clock} {
      return 0
    }
  }
  return 1
}

# ORDER BY LOCATION
# Each chain's flops are first taken north through the west half of its
# strip and back south through the east half, in bands of four rows that
# alternate direction, so that the chain starts at the south end near a
# lane's scan pins. The clock gate order below then starts from there.
proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {insts north} {
  global band
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    if {!$north} {
      set row [expr {-$row}]
    }
    set east [expr {$row % 2 == 0}]
    lappend keyed [list $row [expr {$east ? $x : -$x}] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# ORDER BY CLOCK GATE
# Neighbours under different clock gates see the skew between the gated
# branches, and a short scan hop then needs hold buffers (1,700 in the lane
# when ordered by location alone). Flops that share a gated clock are
# therefore chained together, each group by nearest neighbour, and the next
# group is the one with a flop nearest to the last.
proc distance {first second} {
  lassign [location $first] x1 y1
  lassign [location $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc nearest {insts from} {
  set best ""
  foreach inst $insts {
    set length [distance $from $inst]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  return [list $best $best_length]
}

proc group_order {insts} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order {}
  set last [lindex $insts 0]
  set group [[[$last findITerm CLK] getNet] getName]
  while {[dict size $groups] > 0} {
    if {[llength $order] > 0} {
      set group ""
      dict for {name members} $groups {
        lassign [nearest $members $last] inst length
        if {$group eq "" || $length < $group_length} {
          set group $name
          set group_length $length
        }
      }
    }
    set members [dict get $groups $group]
    dict unset groups $group
    if {[llength $order] == 0} {
      set members [lrange $members 1 end]
      lappend order $last
    }
    while {[llength $members] > 0} {
      set last [lindex [nearest $members $last] 0]
      lappend order $last
      set members [lsearch -all -inline -exact -not $members $last]
    }
  }
  return $order
}

proc chain_order {insts} {
  set xs {}
  foreach inst $insts {
    lappend xs [lindex [location $inst] 0]
  }
  set middle [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $insts {
    if {[lindex [location $inst] 0] < $middle} {
      lappend west $inst
    } else {
      lappend east $inst
    }
  }
  return [group_order [concat [snake $west 1] [snake $east 0]]]
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# CHAINS
# The flops of a clock are cut into strips by x, one a chain, and each strip
# goes to the chain whose scan pins lie furthest west among those left.
proc pin_x {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set chains {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set indices {}
  dict for {index chain_clock} $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend indices [list $index [expr {[pin_x scan_in\[$index\]] + [pin_x scan_out\[$index\]]}]]
    }
  }
  set indices [lsort -integer -index 1 $indices]
  set count [llength $indices]
  set total [llength $flops($clock)]
  if {$total == 0} {
    error "no scan flops on $clock for [llength $indices] chains"
  }
  # A clock with more flops than its chains hold still gets stitched, so that
  # the layout goes on, and the floorplan check fails on the long chains.
  set length [expr {($total + $count - 1) / $count}]
  if {$length > $scan_max_length} {
    puts "Warning: $total $clock flops do not fit $count chains of $scan_max_length"
  }
  set keyed {}
  foreach inst $flops($clock) {
    lappend keyed [list [lindex [location $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set order [chain_order [lrange $sorted $first $last]]
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && ![clean_end [lindex $order $end] $clock]} {
      incr end -1
    }
    if {$end < 0} {
      error "no flop of a $clock chain may end it"
    }
    set skipped [expr {[llength $order] - 1 - $end}]
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]
    dict set chains [lindex [lindex $indices $strip] 0] [list $clock $order $skipped]
  }
}

# STITCH
proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc is_constant {net} {
  set source [driver $net]
  if {$source eq "NULL"} {
    return 0
  }
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  set inputs [input_nets $inst]
  return [expr {[string match BUF* $master] && [llength $inputs] == 1 && [is_constant [lindex $inputs 0]]}]
}

# Removes a cell that drives nothing any more, then its drivers alike.
proc remove_unloaded {inst} {
  set output [driver_net $inst]
  if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} {
    return
  }
  set inputs [input_nets $inst]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  foreach net $inputs {
    set source [driver $net]
    if {$source ne "NULL"} {
      remove_unloaded [$source getInst]
    }
  }
}

proc driver_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The netlist ties each scan output low, maybe behind buffers and maybe on a
# net it shares with other ports. A new buffer at the chain's end drives the
# port instead, and what only fed the tie is removed.
proc drive_port {index source_net near} {
  global block db scan_port_buffer
  set port [$block findBTerm scan_out\[$index\]]
  set net [$port getNet]
  if {![is_constant $net]} {
    error "scan_out\[$index\] is not tied off in the netlist"
  }
  set old_driver [[driver $net] getInst]
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
    [driver $net] disconnect
  } else {
    $port disconnect
    set net [odb::dbNet_create $block scan_out_$index]
    $port connect $net
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] scan_out_buffer_$index]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  lassign [location $near] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  remove_unloaded $old_driver
}

set scan_file [open $::env(OUT_DIR)/scan_chains.tsv w]
puts $scan_file "chain\tclock\tposition\tinstance"
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock order skipped
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    puts $scan_file "$index\t$clock\t$position\t[$inst getName]"
    incr position
  }
  drive_port $index $net [lindex $order end]
  puts "chain $index: $clock, [llength $order] flops, ends on [[lindex $order end] getName]\
    ($skipped passed over)"
}
close $scan_file

# LEGALIZATION
# The new port buffers and the cells that global placement left over the
# macros and their halos move onto free sites.
detailed_placement
check_placement -verbose
global_connect
check_supplies placed
save_stage 4_stitched

# EXPORT
write_def $::env(OUT_DIR)/placed.def
write_verilog -remove_cells {TAPCELL*} $::env(OUT_DIR)/placed.v
