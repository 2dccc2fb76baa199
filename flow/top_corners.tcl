# MACRO VIEWS BY CORNER
# corners.tcl builds each fast scene from the cells' fast libraries alone.
# The lanes' fast view is read ahead of it and kept out of the slow scenes,
# and the SRAMs' single view serves both corners.
set macro_fast_views {}
foreach file $::env(MACRO_LIBS_FF) {
  if {$file in $::env(MACRO_LIBS_SS)} {
    continue
  }
  set known [lmap library [get_libs *] {get_name $library}]
  read_liberty $file
  foreach library [get_libs *] {
    if {[get_name $library] ni $known} {
      lappend macro_fast_views [get_name $library]
    }
  }
}

rename define_scene define_cell_scene
proc define_scene {name args} {
  global macro_fast_views sram_master
  set libraries {}
  foreach library [dict get $args -liberty] {
    if {$library ni $macro_fast_views} {
      lappend libraries $library
    }
  }
  if {[string match ff_* $name]} {
    lappend libraries {*}$macro_fast_views $sram_master
  }
  dict set args -liberty $libraries
  define_cell_scene $name {*}$args
}
source $::env(FLOW_DIR)/corners.tcl
rename define_scene {}
rename define_cell_scene define_scene

# Once the tree stands, the scan port budgets time the design while the SDC
# is read, and shift mode's case analysis on the lanes' reset pins then
# notes that a lane's model may hide gates that switch together. It is no
# fault of the constraints, and would fail read_checked_sdc.
suppress_message STA 3793

# CLOCK ARRIVALS
# Late arrivals at the slow corner, at the lanes' and SRAMs' clock pins of
# each clock and at the top's own registers.
proc report_clock_arrivals {file} {
  set out [open $file w]
  puts $out "clock\tsinks\tcount\tmin_ps\tmean_ps\tmax_ps"
  foreach clock {core_clk tx_clk} {
    set groups {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
      if {![$master isBlock]} {
        dict lappend groups registers $pin
      } elseif {$clock in [lmap each [get_property $pin clocks] {get_name $each}]} {
        dict lappend groups [$master getName] $pin
      }
    }
    dict for {kind pins} $groups {
      set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      set line [list $clock $kind [llength $pins] [format %.1f [tcl::mathfunc::min {*}$arrivals]] \
        [format %.1f [expr {$sum / [llength $arrivals]}]] [format %.1f [tcl::mathfunc::max {*}$arrivals]]]
      puts $out [join $line "\t"]
      puts "clock arrivals: [join $line { }]"
    }
  }
  close $out
}

# The SRAMs' read paths at SS and their input hold at FF, which the SRAMs'
# clock gates must leave as they were.
proc report_sram_paths {file} {
  set pins [get_pins -of_objects [get_cells *u_ram]]
  set outputs [lmap pin $pins {expr {[get_property $pin direction] eq "output" ? $pin : [continue]}}]
  set inputs [lmap pin $pins {expr {[get_property $pin direction] eq "input" && ![string match */clk [get_full_name $pin]] ? $pin : [continue]}}]
  set out [open $file w]
  foreach {scene delay through} [list ss_func max $outputs ss_func max $inputs ff_func min $inputs] {
    set paths [find_timing_paths -scenes $scene -path_delay $delay -through $through -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no $delay path through the SRAMs' pins in $scene"
    }
    set line [format "%s %s %s: slack %.1f ps from %s to %s" $scene $delay \
      [expr {$through eq $outputs ? "read data" : "inputs"}] [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] startpoint]] [get_full_name [get_property [lindex $paths 0] endpoint]]]
    puts $out $line
    puts "sram paths: $line"
  }
  close $out
}
