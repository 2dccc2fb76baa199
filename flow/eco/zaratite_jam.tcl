# SRAM CLOCKS
# The tree and routing stages set each SRAM's clock at SS on estimated wires.
# On extracted wires a last trim of its gate brings it within a few ps at SS
# and at FF alike.
#
# Targets, in ps from the lane's core_clk pin to the SRAM's clock pin, late,
# in this stage's timing (the lanes' views, this flow's extraction). Each
# puts its SRAM's clock pin at the offset from its lane's mean register
# arrival that the clock figures set (65 ps ahead of it for lanes 0 and 3,
# 44 ps for lanes 1 and 2, at SS), about 85 ps ahead of the latest core_clk
# register over both levels and no earlier than the earliest, so that the
# skew over every sink of core_clk stays that of the registers. Each target
# is the offset this stage reached on an earlier layout of this lane, moved
# by the clock figures' distance from the set offset there at SS, and by 0.6
# of it at FF, the ratio of the trim's stages between the corners. The
# target of u_dup_buffer3 moved by the figures' distance at each corner on
# release 1.5's layout (5.6 ps early at SS, 0.1 ps at FF).
source $::env(FLOW_DIR)/top_fishbone.tcl
set sram_targets {
  u_dup_buffer0     {ss_func 220.9 ff_func 109.5}
  u_dup_buffer1     {ss_func 228.6 ff_func 118.2}
  u_dup_buffer2     {ss_func 232.5 ff_func 121.3}
  u_dup_buffer3     {ss_func 228.2 ff_func 109.4}
  u_template_store0 {ss_func 220.8 ff_func 112.3}
  u_template_store1 {ss_func 232.5 ff_func 114.6}
  u_template_store2 {ss_func 231.9 ff_func 120.5}
  u_template_store3 {ss_func 221.6 ff_func 110.0}
}
# The clock figures' bounds at each corner weigh the two errors. A gate size
# or a plain stage moves SS and FF in a ratio of its own, so the trim also
# tries stages of cells whose delay scales less from SS to FF: the
# low-threshold buffers and the stronger ones.
trim_srams $sram_targets {ss_func 5.0 ff_func 6.0} \
  {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# SCAN OUTPUT HOLD OVER BOTH LEVELS
# The scan ports' budgets count from the mean clock arrival at the
# registers. In this timing that is the mean over the top's own registers,
# while the flat timing also counts the lanes' registers, over four fifths of
# the sinks, which the tree puts behind the top's (lane_clock_mean). At FF the
# flat reference therefore lies some 65 ps later, and a scan output that meets
# hold here by less can miss it over both levels. Hold repair counts each
# scan output's budget from the lanes' mean register arrival at FF instead:
# the lane's clock pin in this timing plus the lane's own mean behind it
# (make lane-clock on release 1.5's lane, FF). That mean lies a few ps behind
# the flat one, which the top's registers pull earlier, so the repair keeps
# that much in hand.
set lane_register_mean_ff {core_clk 151.9 rx_clk 88.7 tx_clk 69.1}

proc lane_clock_pins {clock} {
  if {[regexp {^rx_clk([0-3])$} $clock -> lane]} {
    return [list u_lane$lane/rx_clk]
  }
  return [lmap lane {0 1 2 3} {string cat u_lane $lane / $clock}]
}

foreach mode {func shift} {
  set_mode $mode
  set scene ff_$mode
  set ports_by_clock {}
  foreach port [get_ports scan_out*] {
    set paths [find_timing_paths -scenes $scene -path_delay min -to $port]
    if {[llength $paths] == 0} {
      error "no hold path to [get_full_name $port] in $scene"
    }
    dict lappend ports_by_clock [get_name [get_property [lindex $paths 0] endpoint_clock]] $port
  }
  dict for {clock ports} $ports_by_clock {
    set outside [at_mean_arrival $clock]
    set reference 0.0
    if {[dict exists $outside -reference_pin]} {
      set reference [scene_arrival [get_full_name [dict get $outside -reference_pin]] $scene $clock]
    }
    set pins [lane_clock_pins $clock]
    set sum 0.0
    foreach pin $pins {
      set sum [expr {$sum + [scene_arrival $pin $scene $clock]}]
    }
    set kind [expr {[string match rx_clk* $clock] ? "rx_clk" : $clock}]
    set lanes [expr {$sum / [llength $pins] + [dict get $lane_register_mean_ff $kind]}]
    set lead [expr {$lanes - $reference}]
    set line [format "scan output hold %s %s: %d ports, reference %.1f ps, lanes' mean %.1f ps, budget from %.1f ps later" \
      $mode $clock [llength $ports] $reference $lanes $lead]
    puts $report $line
    puts "eco: $line"
    if {$lead > 0} {
      set_output_delay {*}$outside -min [expr {-$lead}] $ports
    }
  }
}
set_mode func
