# LANE CLOCK MEAN
# The top's clock constants rest on the lane's mean core_clk arrival behind
# its pin, so delay stages ahead of the tree's root hold that mean at release
# 1.2's on extracted wires: 276.6 ps at SS and 149.4 ps at FF (make
# lane-clock on the layout of commit c41b4f0). A stage ahead of the root
# moves every register alike, so the mean moves with the root's output.
set lane_clock_targets {ss_func 276.6 ff_func 149.4}
set lane_clock_bounds {ss_func 3.0 ff_func 2.0}
set lane_clock_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set lane_clock_stages 4

proc register_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {[string match *_ASAP7_75t_* [get_name [get_property [get_property $pin instance] liberty_cell]]]} {
      set sum [expr {$sum + [scene_arrival [get_full_name $pin] $scene]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc mean_errors {base root} {
  global lane_clock_targets
  set errors {}
  dict for {scene target} $lane_clock_targets {
    lassign [dict get $base $scene] mean output
    dict set errors $scene [expr {$mean + [scene_arrival $root $scene] - $output - $target}]
  }
  return $errors
}

proc mean_cost {errors} {
  global lane_clock_bounds
  set cost 0.0
  dict for {scene error} $errors {
    set cost [expr {max($cost, abs($error) / [dict get $lane_clock_bounds $scene])}]
  }
  return $cost
}

# The stage right ahead of the root comes out, and the root takes its input.
proc remove_stage {root_inst} {
  set iterm [$root_inst findITerm A]
  set net [$iterm getNet]
  set stage [[$net getFirstOutput] getInst]
  if {![string match core_clk_mean* [$stage getName]]} {
    error "no stage ahead of [$root_inst getName]"
  }
  set input [[$stage findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}

proc mean_text {errors} {
  return [join [lmap {scene error} $errors {format "%s %+.1f" $scene $error}] ", "]
}

set root_loads [lmap iterm [[$block findNet core_clk] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $root_loads] != 1} {
  error "core_clk drives [llength $root_loads] cells, not the tree's root alone"
}
set root_inst [lindex $root_loads 0]
set root_input [get_full_name [get_pins [$root_inst getName]/A]]
set root [get_full_name [get_pins [$root_inst getName]/Y]]
set base {}
foreach scene [dict keys $lane_clock_targets] {
  dict set base $scene [list [register_mean $scene] [scene_arrival $root $scene]]
}
set errors [mean_errors $base $root]
puts $report "lane clock mean off its target by [mean_text $errors] ps"

# Each round tries one more stage of every cell right ahead of the root and
# keeps the best, while that brings the mean closer.
set root_box [$root_inst getBBox]
set location [list [expr {[$root_box xMin] / 1000.0}] [expr {[$root_box yMin] / 1000.0}]]
for {set stage 0} {$stage < $lane_clock_stages} {incr stage} {
  set best ""
  foreach cell $lane_clock_cells {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $root_input] -location $location \
      -buffer_name core_clk_mean -net_name core_clk_mean]
    set trial [mean_errors $base $root]
    if {$best eq "" || [mean_cost $trial] < [lindex $best 1]} {
      set best [list $cell [mean_cost $trial] $trial]
    }
    remove_stage $root_inst
  }
  if {[lindex $best 1] >= [mean_cost $errors]} {
    break
  }
  insert_buffer -buffer_cell [lindex $best 0] -load_pins [get_pins $root_input] -location $location \
    -buffer_name core_clk_mean -net_name core_clk_mean
  set errors [mean_errors $base $root]
  puts $report "lane clock mean: stage [expr {$stage + 1}] [lindex $best 0], off by [mean_text $errors] ps"
}

# SCAN INPUT HOLD
# Sign-off reads hold from a scan input port a few ps worse at FF than this
# stage does: on release 1.5's first lane layout, scan_in[12] to the scan
# input of u_frame_editor.read_data[11] read +3.0 ps here and -1.5 ps in
# sign-off. A scan input path that reads under scan_hold_margin here at FF,
# in either mode, gets a buffer ahead of its flop.
set scan_hold_margin 6.0
set scan_hold_cell BUFx2_ASAP7_75t_R
set padded {}
foreach scene {ff_func ff_shift} {
  foreach path [find_timing_paths -scenes $scene -path_delay min -from [get_ports scan_in*] \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint \
                  -slack_max $scan_hold_margin] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[dict exists $padded $pin]} {
      continue
    }
    set slack [get_property $path slack]
    set box [[sta::sta_to_db_inst [get_property [get_pins $pin] instance]] getBBox]
    insert_buffer -buffer_cell $scan_hold_cell -load_pins [get_pins $pin] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name scan_hold -net_name scan_hold
    dict set padded $pin $slack
    puts $report [format "scan input hold: %s %.1f ps at %s, %s ahead" $pin $slack $scene $scan_hold_cell]
  }
}
puts $report "scan input hold: [dict size $padded] flops padded"
