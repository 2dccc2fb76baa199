source [file dirname [info script]]/flat_design.tcl

set failed 0
set summary [open $::env(REPORT).tsv w]
puts $summary "corner\tfigure\tname\tvalue_ps\tlimit_ps\tresult"

proc judge {figure name value limit} {
  global corner summary failed
  set result [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set failed 1
  }
  puts $summary [format "%s\t%s\t%s\t%.1f\t%.1f\t%s" $corner $figure $name $value $limit $result]
  puts [format "%s %s %s %s: %.1f ps (at most %.0f)" $result $figure $corner $name $value $limit]
}

# CLOCK TREES
# Latest arrival of a rising edge at every standard-cell register clocked from the clock's port, over both
# levels, and for core_clk at the SRAMs' clock pins too. Skew is taken between late arrivals alone, so that
# the derates do not count as skew.
proc clock_arrivals {clock {instance *}} {
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_property $pin instance]
    if {[string match *_ASAP7_75t_* [get_name [get_property $cell liberty_cell]]]
        && [string match $instance [get_full_name $cell]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [lsort -real $arrivals]
}

# The small cases of clock-figures-fails have no SRAMs, and leave SRAM_OFFSETS unset.
set sram_kinds [expr {[info exists ::env(SRAM_OFFSETS)] && $::env(SRAM_OFFSETS) ? {u_dup_buffer u_template_store} : {}}]

proc sram_pin {sram} {
  set pins [get_pins -quiet -hierarchical $sram*/clk -filter "direction == input"]
  if {[llength $pins] != 1} {
    error "found [llength $pins] clock pins for $sram"
  }
  return [lindex $pins 0]
}

foreach {clock instance insertion skew} {
  core_clk * 600 100
  tx_clk * 600 100
  rx_clk0 u_lane0/* 350 80
  rx_clk1 u_lane1/* 350 80
  rx_clk2 u_lane2/* 350 80
  rx_clk3 u_lane3/* 350 80
} {
  set arrivals [clock_arrivals $clock $instance]
  if {[llength $arrivals] == 0} {
    error "no registers on $clock"
  }
  set registers [llength $arrivals]
  set register_range [list [lindex $arrivals 0] [lindex $arrivals end]]
  set srams {}
  if {$clock eq "core_clk"} {
    foreach kind $sram_kinds {
      foreach lane $lanes {
        lappend srams [get_property [sram_pin $kind[string index $lane end]] arrival_max_rise]
      }
    }
    set arrivals [lsort -real [concat $arrivals $srams]]
  }
  judge insertion $clock [lindex $arrivals end] $insertion
  judge skew $clock [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $skew
  puts [format "  %d registers, from %.1f to %.1f ps" $registers {*}$register_range]
  if {[llength $srams] > 0} {
    set srams [lsort -real $srams]
    puts [format "  %d SRAM clock pins, from %.1f to %.1f ps" [llength $srams] [lindex $srams 0] [lindex $srams end]]
  }
  if {$instance eq "*"} {
    set inside [clock_arrivals $clock u_lane*]
    puts [format "  %d of them in the lanes, from %.1f to %.1f ps" [llength $inside] [lindex $inside 0] \
      [lindex $inside end]]
  }
}

# SRAM CLOCK PINS
# Each SRAM's clock pin against the mean core_clk arrival at the registers of the lane that reads it, both
# late. The layout puts every SRAM's clock pin about 75 ps ahead of the latest register at SS, with the
# earliest registers, so that the skew over all of core_clk's sinks is about that of the registers, while the
# read paths keep over 100 ps and the SRAMs' inputs their hold at FF. The offsets below are release 1.5's:
# the flow's extraction of its final layouts, moved by the difference between the flow's and sign-off's
# extraction of each offset on its first layouts (-2.8 to +2.7 ps at SS, -3.5 to +1.1 ps at FF). The
# layout's trim sets each within a few ps of them (flow/eco/zaratite_jam.tcl), and the check holds each
# within 5 ps at SS and 6 ps at FF.
set sram_reference {
  SS {u_dup_buffer0 -65.7 u_dup_buffer1 -41.3 u_dup_buffer2 -36.6 u_dup_buffer3 -57.5
      u_template_store0 -63.0 u_template_store1 -40.0 u_template_store2 -39.1 u_template_store3 -60.6}
  FF {u_dup_buffer0 -49.8 u_dup_buffer1 -33.3 u_dup_buffer2 -28.0 u_dup_buffer3 -49.1
      u_template_store0 -46.6 u_template_store1 -35.3 u_template_store2 -29.4 u_template_store3 -48.1}
}
foreach kind $sram_kinds {
  foreach lane $lanes {
    set index [string index $lane end]
    set sram $kind$index
    set pin [sram_pin $sram]
    set arrivals [clock_arrivals core_clk $lane/*]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set arrival [get_property $pin arrival_max_rise]
    set offset [expr {$arrival - $mean}]
    set reference [dict get $sram_reference $corner $sram]
    set moved [expr {abs($offset - $reference)}]
    set pin_arrival [get_property [get_pins $lane/core_clk] arrival_max_rise]
    puts [format "  %s clock pin at %.1f ps, %.1f ps from %s's mean register arrival (set: %.1f ps),\
      the lane's pin %.1f ps and mean %.1f ps" $sram $arrival $offset $lane $reference $pin_arrival $mean]
    judge sram_offset_change $sram $moved [expr {$corner eq "FF" ? 6 : 5}]
  }
}

# GRAY BUSES
# For each bit, the data delay from its register's clock pin to the first synchronizer flop (the path that
# the constraints bound), and its total arrival with the launching clock's latency. Skew is the spread of the
# total arrivals over the bus's bits.
proc bus_bits {from to} {
  set bits {}
  foreach source [get_cells $from] {
    set delay ""
    foreach path [find_timing_paths -from $source -to [get_cells $to] -path_delay max -group_path_count 100] {
      set arrival [get_property $path arrival]
      if {$delay eq "" || $arrival > $delay} {
        set delay $arrival
      }
    }
    if {$delay eq ""} {
      error "[get_full_name $source] reaches no cell of $to"
    }
    set clock_pin [get_pins -of_objects $source -filter "is_register_clock"]
    lappend bits [list $delay [expr {$delay + [get_property $clock_pin arrival_max_rise]}]]
  }
  if {[llength $bits] == 0} {
    error "no register matches $from"
  }
  return $bits
}

proc judge_bus {name bits} {
  set delays [lsort -real [lmap bit $bits {lindex $bit 0}]]
  set totals [lsort -real [lmap bit $bits {lindex $bit 1}]]
  judge gray_delay $name [lindex $delays end] 800
  judge gray_skew $name [expr {[lindex $totals end] - [lindex $totals 0]}] 250
}

foreach lane $lanes {
  foreach {unit pointer} {
    u_elastic_buffer write u_elastic_buffer read u_tx_buffer write u_tx_buffer read
  } {
    judge_bus $lane/$unit.${pointer}_pointer \
      [bus_bits $lane/$unit.${pointer}_pointer_gray\[*\]* $lane/$unit.u_${pointer}_pointer_sync.stage\[*\]*]
  }
}
judge_bus u_tx_word_counter.count_gray \
  [bus_bits u_tx_word_counter.count_gray\[*\]* u_deskew_controller.u_tx_tracker.u_sync.stage\[*\]*]

# RECEIVE COUNT BUSES
# Each lane's count reaches the deskew controller after its own flight time from the rx_clkN pin, which the
# estimate takes as common to all lanes. The lanes' mean flight times must agree within 100 ps.
set flights {}
foreach lane $lanes {
  set index [string index $lane end]
  set bits [bus_bits $lane/u_rx_gearbox.word_count_gray\[*\]* \
    u_deskew_controller.g_rx\[$index\].u_tracker.u_sync.stage\[*\]*]
  judge_bus $lane/rx_count_gray $bits
  set total 0.0
  foreach bit $bits {
    set total [expr {$total + [lindex $bit 1]}]
  }
  set flight [expr {$total / [llength $bits]}]
  puts [format "  %s rx count flight %.1f ps" $lane $flight]
  lappend flights $flight
}
set flights [lsort -real $flights]
judge rx_count_spread lanes [expr {[lindex $flights end] - [lindex $flights 0]}] 100

# THRESHOLD VOLTAGE
# Share of SLVT cells among the standard cells of the top, of one lane, and of the whole chip with its four
# lanes. Physical cells do not count.
set counts {top 0 top_slvt 0 lane 0 lane_slvt 0}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[string match u_lane0/* $name]} {
    set level lane
  } elseif {![string match */* $name]} {
    set level top
  } else {
    continue
  }
  dict incr counts $level
  if {[string match *_SL $master]} {
    dict incr counts ${level}_slvt
  }
}
set share(top) [expr {100.0 * [dict get $counts top_slvt] / [dict get $counts top]}]
set share(lane) [expr {100.0 * [dict get $counts lane_slvt] / [dict get $counts lane]}]
set share(chip) [expr {100.0 * ([dict get $counts top_slvt] + 4 * [dict get $counts lane_slvt])
                       / ([dict get $counts top] + 4 * [dict get $counts lane])}]
foreach level {top lane chip} {
  set result [expr {$share($level) <= 25.0 ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} {
    set failed 1
  }
  puts $summary [format "%s\tslvt_share_pct\t%s\t%.1f\t25.0\t%s" $corner $level $share($level) $result]
  puts [format "%s slvt_share %s %s: %.1f%% of cells (at most 25%%)" $result $corner $level $share($level)]
}
puts "  [dict get $counts top] top cells, [dict get $counts lane] in each lane"

close $summary
exit $failed
