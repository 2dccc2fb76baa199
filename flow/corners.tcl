# FAST LIBRARIES
# load.tcl has read the slow corner, which keeps the pins and functions. The
# fast libraries follow with the same cells, and each scene names its own.
set slow_libraries {}
foreach library [get_libs *] {
  lappend slow_libraries [get_name $library]
}
foreach vt $vt_flavors {
  set groups {AO INVBUF OA SIMPLE}
  if {$vt eq [lindex $vt_flavors 0]} {
    lappend groups SEQ
  }
  foreach group $groups {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_FF_nldm_*.lib*]]
    read_liberty [lindex $files 0]
  }
}

# The fast XOR and XNOR cells add an unconditional arc beside the
# conditional ones that both corners have. The timer passes it by and
# warns at each timing update, which would fail read_checked_sdc.
suppress_message STA 1122

set fast_libraries {}
foreach library [get_libs *] {
  if {[get_name $library] ni $slow_libraries} {
    lappend fast_libraries [get_name $library]
  }
}

# SCENES
# Both modes are read before any scene is made, because a mode with two
# scenes warns on every later command that names none.
proc read_modes {} {
  foreach {mode file} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
    read_checked_sdc $file $mode
  }
}

read_modes
set scenes {}
foreach mode {func shift} {
  set_mode $mode
  apply_derates
  define_scene ss_$mode -mode $mode -liberty $slow_libraries
  define_scene ff_$mode -mode $mode -liberty $fast_libraries
  lappend scenes ss_$mode ff_$mode
}
set_mode func

# A command that names no scene now warns that it takes its mode's first
# one. Constraints belong to the mode and serve both of its scenes, so the
# warning says nothing here, and it would fail a later read_checked_sdc.
suppress_message STA 1556

# SLACK BY SCENE
# Worst and total negative slack of setup and hold in every scene, by the
# capturing clock. A bound on a crossing or a port (set_max_delay) may leave
# a path with no capturing clock: it counts with its launching clock.
proc path_clock {path} {
  set clock [get_property $path endpoint_clock]
  if {$clock eq ""} {
    set clock [get_property $path startpoint_clock]
  }
  return [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
}

proc report_scene_slack {file} {
  global scenes
  set out [open $file w]
  puts $out "scene\tclock\tsetup_wns_ps\tsetup_tns_ps\tsetup_failing\thold_wns_ps\thold_tns_ps\thold_failing"
  foreach scene $scenes {
    set rows {}
    foreach side {max min} {
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e30] {
        set key [list [path_clock $path] $side]
        set slack [get_property $path slack]
        if {![dict exists $rows $key]} {
          dict set rows $key [list $slack 0.0 0]
        }
        lassign [dict get $rows $key] worst total count
        if {$slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr count
        }
        dict set rows $key [list $worst $total $count]
      }
    }
    set clocks [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]]
    foreach clock $clocks {
      set line [list $scene $clock]
      foreach side {max min} {
        if {[dict exists $rows [list $clock $side]]} {
          lassign [dict get $rows [list $clock $side]] worst total count
          lappend line [format %.0f $worst] [format %.0f $total] $count
        } else {
          lappend line - 0 0
        }
      }
      puts $out [join $line "\t"]
      puts "slack: [join $line { }]"
    }
  }
  close $out
}
