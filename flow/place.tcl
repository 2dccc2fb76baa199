source $::env(FLOW_DIR)/load.tcl

read_db $::env(OUT_DIR)/2_scan.odb

# MODES
# Placement times and repairs both modes at the slow corner. In shift mode
# the reset synchronizers are bypassed, so a reset reaches the registers of
# other clocks through logic that functional timing never sees.
set libraries {}
foreach library [get_libs *] {
  lappend libraries [get_name $library]
}
foreach {mode file} [list func $::env(SDC) shift $::env(SHIFT_SDC)] {
  read_checked_sdc $file $mode
  set_mode $mode
  apply_derates
  define_scene ss_$mode -mode $mode -liberty $libraries
}
source $platform/setRC.tcl
set top_layer [set $::env(LEVEL)_top_layer]
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# GUIDED PLACEMENT
# The placer holds a region's members inside it like a fence. The domains
# are therefore placed once inside their guides, the regions are removed,
# and the timing-driven pass goes on from there, free to move any cell.
set block [ord::get_db_block]
if {[llength [$block getRegions]] > 0} {
  global_placement -density $place_density
}

set guides {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
    }
    odb::dbGroup_destroy $group
  }
  lappend guides [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $members]
  odb::dbRegion_destroy $region
}

# GLOBAL PLACEMENT
if {[llength $guides] > 0} {
  global_placement -incremental -timing_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

# GUIDE UTILIZATION
foreach guide $guides {
  lassign $guide name x1 y1 x2 y2 members
  set area 0.0
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      set area [expr {$area + double([$cell getDX]) * [$cell getDY]}]
    }
  }
  set strays 0
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    if {$x < $x1 || $x >= $x2} {
      incr strays
    }
  }
  puts [format "guide %s: utilization %.1f%%, %d of %d members outside" $name \
    [expr {100.0 * $area / (double($x2 - $x1) * ($y2 - $y1))}] $strays [llength $members]]
}

save_stage 3_place
