# FISHBONE BALANCE
# The clock tree and the routing stages both balance core_clk. Ribs differ
# by their leaf trees and their places on the trunk, and each early rib gets
# delay buffers ahead of its rib buffer, up to the latest one. The lanes' own
# trees then take about lane_clock_mean behind their pins, and the top's
# registers must arrive with the lane registers' mean: the side that is
# early gets delay buffers, ahead of the lane ribs or of the trunk driver
# and the gate ribs, and the other side loses any that it has. All is
# measured at the slow corner. The tree stage balances on estimated wires,
# which overrate the long ones, and the routing stage again on global routes.

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [pin_name $iterm]] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $iterms]}]
}

# Each SRAM's clock comes from its own clock gate, which counts here as the SRAM.
proc sram_behind_gate {inst} {
  global sram_master
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} {
    return ""
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
      return $iterm
    }
  }
  return ""
}

# Registers below a net, through buffers and clock gates, with macros left out.
proc clocked_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [$master isBlock]} {
      continue
    }
    set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend registers {*}[clocked_registers [$output getNet]]
    } elseif {[$master isSequential]} {
      lappend registers $iterm
    }
  }
  return $registers
}

# Buffers and gates below a net, for dont_touch.
proc clock_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach output {Y GCLK} {
      set pin [$inst findITerm $output]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend cells $inst {*}[clock_cells [$pin getNet]]
      }
    }
  }
  return $cells
}

proc fishbone_cells {pattern} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc lane_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst findITerm core_clk] ne "NULL"} {
      lappend pins [$inst findITerm core_clk]
    }
  }
  return $pins
}

# Delay stages in a row ahead of a pin.
proc delay_stages {iterm} {
  set count 0
  set driver [[$iterm getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match core_clk_delay* [[$driver getInst] getName]]} {
    incr count
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $count
}

# Each new stage goes in right ahead of the given pins, which share a net.
proc add_delay {iterms count {cell ""}} {
  global fishbone_delay_buffer
  if {$cell eq ""} {
    set cell $fishbone_delay_buffer
  }
  set pins [get_pins [lmap iterm $iterms {pin_name $iterm}]]
  lassign [pin_location [lindex $iterms 0]] x y
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
      -buffer_name core_clk_delay -net_name core_clk_delay
  }
}

# Removes the stages nearest the pin, whose loads move to the stage's input.
proc remove_delay {iterm count} {
  for {set stage 0} {$stage < $count} {incr stage} {
    set net [$iterm getNet]
    set buffer [[$net getFirstOutput] getInst]
    if {![string match core_clk_delay* [$buffer getName]]} {
      return
    }
    set input [[$buffer findITerm A] getNet]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $input
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# On global routes an edit is routed before it is timed again.
proc begin_edit {} {
  global fishbone_routed
  if {$fishbone_routed} {
    global_route -start_incremental
  }
}

proc end_edit {} {
  global fishbone_routed
  detailed_placement
  if {$fishbone_routed} {
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The balance edits the fishbone, which an earlier stage may have frozen.
proc thaw_fishbone {} {
  foreach inst [fishbone_cells core_clk_*] {
    unset_dont_touch [sta::db_to_sta_inst $inst]
    unset_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  # SRAM gates may hang on a rib's delay stages, which the balance moves.
  foreach gate [sram_gates] {
    unset_dont_touch [sta::db_to_sta_inst $gate]
  }
}

proc rib_registers {{pattern core_clk_*_rib*}} {
  set ribs {}
  foreach buffer [fishbone_cells $pattern] {
    dict set ribs $buffer [clocked_registers [[$buffer findITerm Y] getNet]]
  }
  return $ribs
}

# A rib's floor is its mean without its delay stages, and every register
# rib is brought up to the latest floor, or to the given one if later. Gate
# ribs are left to balance_gates.
proc balance_ribs {rounds {stage 0.0} {least 0.0}} {
  thaw_fishbone
  set ribs [rib_registers core_clk_register_rib*]
  for {set round 1} {$round <= $rounds} {incr round} {
    set means [dict map {buffer registers} $ribs {mean_arrival $registers}]
    set stages [dict map {buffer registers} $ribs {delay_stages [$buffer findITerm A]}]
    puts [format "rib balance %d: means %.1f to %.1f ps, %d delay stages" $round \
      [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]] \
      [tcl::mathop::+ {*}[dict values $stages]]]
    if {$stage == 0.0} {
      set earliest [lindex [lsort -stride 2 -index 1 -real $means] 0]
      begin_edit
      add_delay [$earliest findITerm A] 1
      end_edit
      set stage [expr {[mean_arrival [dict get $ribs $earliest]] - [dict get $means $earliest]}]
      puts [format "rib balance: a delay stage takes %.1f ps" $stage]
      if {$stage < 1} {
        error "a delay stage moves its rib by [format %.1f $stage] ps"
      }
      continue
    }
    set floors [dict map {buffer mean} $means {expr {$mean - [dict get $stages $buffer] * $stage}}]
    set target [tcl::mathfunc::max $least {*}[dict values $floors]]
    set changed 0
    begin_edit
    dict for {buffer floor} $floors {
      set change [expr {round(($target - $floor) / $stage) - [dict get $stages $buffer]}]
      if {$change > 0} {
        add_delay [$buffer findITerm A] $change
      } elseif {$change < 0} {
        remove_delay [$buffer findITerm A] [expr {-$change}]
      }
      incr changed [expr {abs($change)}]
    }
    end_edit
    if {$changed == 0} {
      break
    }
  }
  return $stage
}

# The feed from the root buffer splits into the lanes' side and the
# registers' side: a load of the feed leads to the lanes if a lane's clock
# pin lies behind it, through delay stages and a lane rib buffer.
proc leads_to_lanes {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[[$load getMaster] isBlock]
        || ([regexp {^core_clk_(delay|lane)} [$load getName]] && [leads_to_lanes $load])} {
      return 1
    }
  }
  return 0
}

proc feed_side {lanes} {
  set feed [[[lindex [fishbone_cells core_clk_root*] 0] findITerm Y] getNet]
  set entries {}
  foreach iterm [$feed getITerms] {
    if {[$iterm isInputSignal] && [leads_to_lanes [$iterm getInst]] == $lanes} {
      lappend entries $iterm
    }
  }
  return $entries
}

# A side loses a stage only where one delay buffer alone takes it off the
# feed.
proc remove_entry_stage {lanes} {
  set entries [feed_side $lanes]
  set buffer [[lindex $entries 0] getInst]
  if {[llength $entries] != 1 || ![string match core_clk_delay* [$buffer getName]]} {
    return 0
  }
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      remove_delay $iterm 1
      return 1
    }
  }
  return 0
}

proc lane_gap {} {
  global derate_late lane_clock_mean
  set registers [concat {*}[dict values [rib_registers]]]
  return [expr {[mean_arrival [lane_pins]] + $derate_late * $lane_clock_mean - [mean_arrival $registers]}]
}

# Stages ahead of the trunk driver and the gate ribs, or ahead of the lane
# ribs, drive several inputs and differ in delay, so each move is tried, and
# taken back unless it brings the two sides closer: first a stage off the
# late side, then one more on the early side.
proc balance_lanes {} {
  global fishbone_side_buffer
  thaw_fishbone
  set gap [lane_gap]
  puts [format "lane balance: registers %.1f ps before the lane registers' mean" $gap]
  for {set move 0} {$move < 6} {incr move} {
    set early_lanes [expr {$gap < 0}]
    set improved 0
    foreach kind {remove add} {
      begin_edit
      if {$kind eq "remove"} {
        set done [remove_entry_stage [expr {!$early_lanes}]]
      } else {
        add_delay [feed_side $early_lanes] 1 $fishbone_side_buffer
        set done 1
      }
      end_edit
      if {!$done} {
        continue
      }
      set moved [lane_gap]
      if {abs($moved) < abs($gap)} {
        set gap $moved
        set improved 1
        puts [format "lane balance: %s a stage, registers %.1f ps before" \
          [expr {$kind eq "remove" ? "took off" : "added"}] $gap]
        break
      }
      begin_edit
      if {$kind eq "remove"} {
        add_delay [feed_side [expr {!$early_lanes}]] 1 $fishbone_side_buffer
      } else {
        remove_entry_stage $early_lanes
      }
      end_edit
    }
    if {!$improved} {
      break
    }
  }
}

# USEFUL SKEW
# Where a register misses setup and the paths that it starts have much to
# spare, its clock pin gets delay stages of its own, behind its leaf buffer,
# within useful_skew_limit and the slack that its own paths leave. Registers
# on port paths keep their place near the mean.
proc skew_registers {} {
  global useful_skew_limit useful_skew_margin useful_skew_stage fishbone_delay_buffer
  set groups {}
  foreach path [find_timing_paths -scenes ss_func -path_delay max -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      continue
    }
    set cell [get_cells -of_objects $endpoint]
    set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock] != 1 || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set outputs [find_timing_paths -scenes ss_func -path_delay max -from $cell -group_path_count 1]
    if {[llength $outputs] == 0
        || [llength [find_timing_paths -path_delay max -from $cell -to [all_outputs] -group_path_count 1]] > 0
        || [llength [find_timing_paths -path_delay max -from [all_inputs] -to $cell -group_path_count 1]] > 0} {
      continue
    }
    set room [expr {min($useful_skew_limit, [get_property [lindex $outputs 0] slack] - $useful_skew_margin)}]
    set stages [expr {min(int(ceil(-[get_property $path slack] / $useful_skew_stage)), int($room / $useful_skew_stage))}]
    if {$stages < 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $clock]
    dict lappend groups [list [[$iterm getNet] getName] $stages] [get_full_name $clock]
  }
  set count 0
  dict for {key pins} $groups {
    lassign $key net stages
    set loads [get_pins $pins]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [insert_buffer -buffer_cell $fishbone_delay_buffer -load_pins $loads \
        -buffer_name core_clk_skew -net_name core_clk_skew]
      set loads [get_pins -of_objects $buffer -filter "direction==input"]
    }
    incr count [llength $pins]
  }
  puts "useful skew: [dict size $groups] groups of [expr {$count}] registers"
}

# Repair leaves the balanced tree as it stands: the port's net, every
# buffer and gate of the fishbone and the trees below, and the fishbone's
# own nets.
proc freeze_clock_tree {} {
  set_dont_touch [get_nets core_clk]
  foreach inst [clock_cells [[ord::get_db_block] findNet core_clk]] {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
  foreach inst [fishbone_cells core_clk_*] {
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}

# SRAM BALANCE
# Each SRAM's clock pin keeps its offset from its lane's clock pin
# (fishbone_sram_offsets). Where the pin is late, its gate moves up the tree
# a buffer at a time; where early, delay stages go in ahead of the gate; the
# gate's size, from fishbone_sram_gates, takes the rest.
proc sram_offset {gate} {
  global fishbone_sram_offsets
  set pin [sram_behind_gate $gate]
  set name [[$pin getInst] getName]
  if {![regexp {^(u_dup_buffer|u_template_store)([0-3])\.} $name -> kind lane]} {
    error "no lane for the SRAM $name"
  }
  set lane_pin ""
  foreach iterm [lane_pins] {
    if {[[$iterm getInst] getName] eq "u_lane$lane"} {
      set lane_pin $iterm
    }
  }
  set offset [expr {[mean_arrival [list $pin]] - [mean_arrival [list $lane_pin]]}]
  return [expr {$offset - [dict get $fishbone_sram_offsets $kind$lane]}]
}

proc sram_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [sram_behind_gate $inst] ne ""} {
      lappend gates $inst
    }
  }
  return $gates
}

proc balance_srams {stage} {
  global fishbone_sram_gates
  thaw_fishbone
  foreach gate [sram_gates] {
    unset_dont_touch [sta::db_to_sta_inst $gate]
    set clock_pin [$gate findITerm CLK]
    set own [delay_stages $clock_pin]
    if {$own > 0} {
      begin_edit
      remove_delay $clock_pin $own
      end_edit
    }
    set start [sram_offset $gate]
    set error $start
    set moves 0
    while {$error > $stage / 2.0} {
      set driver [[[$clock_pin getNet] getFirstOutput] getInst]
      if {![regexp {^(clkbuf|core_clk_delay|core_clk_register_rib|core_clk_trunk_driver)} [$driver getName]]} {
        break
      }
      # A chain of delay stages is passed whole, since its small buffers
      # would slow their rib with the gate's load.
      set upper [[$driver findITerm A] getNet]
      while {[string match core_clk_delay* [[[$upper getFirstOutput] getInst] getName]]} {
        set upper [[[[$upper getFirstOutput] getInst] findITerm A] getNet]
      }
      begin_edit
      $clock_pin disconnect
      $clock_pin connect $upper
      end_edit
      set error [sram_offset $gate]
      incr moves
    }
    # Stages go in ahead of the gate; one stage fewer or more than the
    # nearest count may suit a gate size better.
    set nearest [expr {$error < -$stage / 2.0 ? round(-$error / $stage) : 0}]
    set stages 0
    set best ""
    foreach count [lsort -unique -integer [list [expr {max(0, $nearest - 1)}] $nearest [expr {$nearest + 1}]]] {
      if {$count != $stages} {
        begin_edit
        if {$count > $stages} {
          add_delay [list $clock_pin] [expr {$count - $stages}]
        } else {
          remove_delay $clock_pin [expr {$stages - $count}]
        }
        end_edit
        set stages $count
      }
      foreach master $fishbone_sram_gates {
        $gate swapMaster [[ord::get_db] findMaster $master]
        set error [sram_offset $gate]
        if {$best eq "" || abs($error) < abs([lindex $best 2])} {
          set best [list $count $master $error]
        }
      }
    }
    lassign $best count master error
    if {$count != $stages} {
      begin_edit
      if {$count > $stages} {
        add_delay [list $clock_pin] [expr {$count - $stages}]
      } else {
        remove_delay $clock_pin [expr {$stages - $count}]
      }
      end_edit
      set stages $count
    }
    $gate swapMaster [[ord::get_db] findMaster $master]
    set best [list $master [sram_offset $gate]]
    puts [format "sram balance %s: %.1f ps off, %d levels up, %d delay stages, %s, %.1f ps off" \
      [$gate getName] $start $moves $stages {*}$best]
  }
  end_edit
}

# GATE BALANCE
# Gate ribs drive clock gates whose trees differ from one to three levels,
# so each gate gets its own delay stages, behind its output where they
# switch only in the cycles that the gate opens. A gate's floor is its
# registers' mean without its stages; every gate and register rib is brought
# up to the latest floor, which is returned.
proc gate_entries {gate} {
  set net [[$gate findITerm GCLK] getNet]
  set count 0
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set inst [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match core_clk_delay* [$inst getName]]} {
      return [list $loads $count]
    }
    set net [[$inst findITerm Y] getNet]
    incr count
  }
}

proc rib_gates {} {
  set gates {}
  foreach buffer [fishbone_cells core_clk_gate_rib*] {
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
      }
    }
  }
  return $gates
}

# The tree below a gate is frozen once built, and its root takes the
# stages.
proc thaw_gate {gate} {
  unset_dont_touch [sta::db_to_sta_inst $gate]
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    unset_dont_touch [get_nets [$net getName]]
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        unset_dont_touch [sta::db_to_sta_inst $inst]
        if {[string match core_clk_delay* [$inst getName]]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      return
    }
    set net $next
  }
}

proc balance_gates {stage} {
  thaw_fishbone
  set floors {}
  foreach gate [rib_gates] {
    thaw_gate $gate
    set registers [clocked_registers [[$gate findITerm GCLK] getNet]]
    if {[llength $registers] == 0} {
      continue
    }
    lassign [gate_entries $gate] loads count
    dict set floors $gate [expr {[mean_arrival $registers] - $count * $stage}]
  }
  set register_floors {}
  dict for {buffer registers} [rib_registers core_clk_register_rib*] {
    lappend register_floors [expr {[mean_arrival $registers] - [delay_stages [$buffer findITerm A]] * $stage}]
  }
  set target [tcl::mathfunc::max {*}[dict values $floors] {*}$register_floors]
  foreach {gate floor} [lrange [lsort -stride 2 -index 1 -real -decreasing $floors] 0 9] {
    puts [format "gate balance: %s at %.1f ps, %d registers" [$gate getName] $floor \
      [llength [clocked_registers [[$gate findITerm GCLK] getNet]]]]
  }
  puts [format "gate balance: %d gates, floors %.1f to %.1f ps, register ribs to %.1f ps" [dict size $floors] \
    [tcl::mathfunc::min {*}[dict values $floors]] [tcl::mathfunc::max {*}[dict values $floors]] \
    [tcl::mathfunc::max {*}$register_floors]]
  # Stages differ in delay with their load, so each round moves every gate
  # by its own mean's distance from the target.
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    begin_edit
    dict for {gate floor} $floors {
      lassign [gate_entries $gate] loads count
      set mean [mean_arrival [clocked_registers [[$gate findITerm GCLK] getNet]]]
      set change [expr {max(-$count, round(($target - $mean) / $stage))}]
      if {$change > 0} {
        add_delay $loads $change
      } elseif {$change < 0} {
        remove_delay [lindex $loads 0] [expr {-$change}]
      }
      incr changed [expr {abs($change)}]
    }
    end_edit
    if {$changed == 0} {
      break
    }
  }
  set added 0
  dict for {gate floor} $floors {
    incr added [lindex [gate_entries $gate] 1]
  }
  set means [dict values [dict map {gate floor} $floors {mean_arrival [clocked_registers [[$gate findITerm GCLK] getNet]]}]]
  puts [format "gate balance: %d stages behind the gates, means %.1f to %.1f ps" $added \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  return $target
}

# Register ribs up to a target, by their own means, as for the gates.
proc raise_ribs {stage target rounds} {
  thaw_fishbone
  set ribs [rib_registers core_clk_register_rib*]
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed 0
    begin_edit
    dict for {buffer registers} $ribs {
      set count [delay_stages [$buffer findITerm A]]
      set change [expr {max(-$count, round(($target - [mean_arrival $registers]) / $stage))}]
      if {$change > 0} {
        add_delay [$buffer findITerm A] $change
      } elseif {$change < 0} {
        remove_delay [$buffer findITerm A] [expr {-$change}]
      }
      incr changed [expr {abs($change)}]
    }
    end_edit
    set means [dict values [dict map {buffer registers} $ribs {mean_arrival $registers}]]
    puts [format "rib raise %d: means %.1f to %.1f ps, %d stages moved" $round \
      [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $changed]
    if {$changed == 0} {
      break
    }
  }
}

# SRAM TRIM
# On extracted wires, in the ECO stage: delay stages ahead of each SRAM's
# gate, and its size, bring its offset from its lane's clock pin within
# reach of a few ps of its target at SS and at FF alike. The targets and the
# bound at each corner come from the caller; every choice is printed with
# both errors. The stages are routed by the stage that calls this.

# An SRAM's clock pin against its lane's clock pin in each scene, less its target there.
proc sram_errors {gate targets} {
  set pin [pin_name [sram_behind_gate $gate]]
  if {![regexp {^((u_dup_buffer|u_template_store)([0-3]))\.} $pin -> name kind lane]} {
    error "no lane for the SRAM pin $pin"
  }
  set errors {}
  dict for {scene target} [dict get $targets $name] {
    dict set errors $scene [expr {[scene_arrival $pin $scene] - [scene_arrival u_lane$lane/core_clk $scene] - $target}]
  }
  return $errors
}

# The larger error of the scenes, as a share of the scene's bound.
proc sram_cost {errors bounds} {
  set cost 0.0
  dict for {scene error} $errors {
    set cost [expr {max($cost, abs($error) / [dict get $bounds $scene])}]
  }
  return $cost
}

proc error_text {errors} {
  return [join [lmap {scene error} $errors {format "%s %+.1f" $scene $error}] ", "]
}

proc trim_srams {targets bounds cells} {
  global fishbone_sram_gates fishbone_delay_buffer
  thaw_fishbone
  foreach gate [sram_gates] {
    set clock_pin [$gate findITerm CLK]
    unset_dont_touch [get_nets [[$clock_pin getNet] getName]]
    set start [sram_errors $gate $targets]
    # Whole stages first, on the slow scene's error.
    set stages 0
    while {[dict get [sram_errors $gate $targets] ss_func] < -10.0 && $stages < 4} {
      add_delay [list $clock_pin] 1
      incr stages
    }
    while {[dict get [sram_errors $gate $targets] ss_func] > 10.0 && [delay_stages $clock_pin] > 0} {
      remove_delay $clock_pin 1
      incr stages -1
    }

    # The stage nearest the gate, if any, comes out, and each variant puts
    # in no stage, one stage of any of the cells, or a plain stage and one
    # of any of the cells. A cell's delay scales from SS to FF by its own
    # ratio, which a gate size alone cannot change. Each variant is timed
    # with every gate size and taken out again; the one whose larger error
    # is least against its scene's bound is kept.
    set variants [list {}]
    foreach cell $cells {
      lappend variants [list $cell] [list $fishbone_delay_buffer $cell]
    }
    set removed [expr {[delay_stages $clock_pin] > 0}]
    remove_delay $clock_pin $removed
    set best ""
    foreach variant $variants {
      foreach cell $variant {
        add_delay [list $clock_pin] 1 $cell
      }
      foreach master $fishbone_sram_gates {
        $gate swapMaster [[ord::get_db] findMaster $master]
        set errors [sram_errors $gate $targets]
        set cost [sram_cost $errors $bounds]
        puts [format "sram trim %s option: %+d stages, {%s}, %s, %s ps" [$gate getName] \
          [expr {$stages - $removed + [llength $variant]}] [join $variant " "] $master [error_text $errors]]
        if {$best eq "" || $cost < [lindex $best 2]} {
          set best [list $variant $master $cost]
        }
      }
      remove_delay $clock_pin [llength $variant]
    }
    lassign $best variant master cost
    foreach cell $variant {
      add_delay [list $clock_pin] 1 $cell
    }
    $gate swapMaster [[ord::get_db] findMaster $master]
    puts [format "sram trim %s: %s ps off, %+d stages, {%s}, %s, %s ps off" [$gate getName] \
      [error_text $start] [expr {$stages - $removed + [llength $variant]}] [join $variant " "] $master \
      [error_text [sram_errors $gate $targets]]]
  }
}
