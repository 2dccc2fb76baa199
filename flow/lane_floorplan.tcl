source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(NETLIST)
link_design jam_lane
read_checked_sdc $::env(SDC)
apply_derates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA WITH SCAN FLOPS
# The flops are swapped after the floorplan, so they count as the scan
# flops they will become. The outline is fixed, so the figure is only
# reported here, and the floorplan check holds it with the spares.
proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set swap [scan_master [$master getName]]
  if {$swap ne ""} {
    set master [$db findMaster $swap]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "cells %d, area %.1f um2 with %d scan flops" \
  [llength [$block getInsts]] $cell_area $flop_count]

# OUTLINE
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$row_site getHeight]) / $dbu}]
set core_width $lane_core_width
set core_height $lane_core_height
set die_width [expr {$core_width + 2 * $lane_margin_x}]
set die_height [expr {$core_height + 2 * $lane_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $lane_margin_x $lane_margin_y \
    [expr {$lane_margin_x + $core_width}] [expr {$lane_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "lane die %.3f x %.3f um, core %.3f x %.3f um, %d rows, netlist at %.2f%% of the core" \
  $die_width $die_height $core_width $core_height [llength [$block getRows]] \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name lane -voltage_domains CORE -pins $lane_top_layer
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid lane -layer $lane_top_layer -width $strap_width \
  -spacing $strap_spacing -pitch $lane_strap_pitch -offset $lane_strap_offset
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers [list M2 $lane_top_layer]
pdngen

# PINS
set west [port_names $lane_west_pins]
set east [port_names $lane_east_pins]
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $west && $name ni $east} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2
puts "pins: [llength $west] west, [llength $east] east, [llength $south] south"

# PLACEMENT GUIDES
# The rx domain goes to the west end and the tx domain to the east end, each
# a full-height guide as wide as its cells need at the guide utilization.
# Combinational cells count with the registers they feed.
set domain_registers {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set cells {}
  foreach cell [all_registers -clock $name -cells] {
    lappend cells [get_full_name $cell]
  }
  dict set domain_registers $name $cells
}

set core [$block getCoreArea]
set guide_west [$core xMin]
set guide_east [$core xMax]
foreach domain $guide_domains side $guide_sides {
  set others {}
  dict for {name cells} $domain_registers {
    if {$name ne $domain} {
      lappend others {*}$cells
    }
  }
  set others [lsort $others]
  set area 0.0
  set members {}
  foreach cell [get_fanin -to [all_registers -clock $domain -data_pins] -only_cells -flat] {
    set name [get_full_name $cell]
    if {[lsearch -sorted $others $name] >= 0} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set swap [scan_master [$master getName]]
    if {$swap ne ""} {
      set master [$db findMaster $swap]
    }
    set area [expr {$area + [master_area $master]}]
    lappend members $inst
  }
  set width [expr {$area * 100.0 / $guide_utilization / $core_height}]
  set width_dbu [expr {round($width * $dbu)}]
  if {$side eq "west"} {
    set x1 $guide_west
    set x2 [expr {$guide_west + $width_dbu}]
  } else {
    set x1 [expr {$guide_east - $width_dbu}]
    set x2 $guide_east
  }
  set region [odb::dbRegion_create $block ${domain}_guide]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region $x1 [$core yMin] $x2 [$core yMax]
  set group [odb::dbGroup_create $block ${domain}_cells]
  $region addGroup $group
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "guide %s: %d cells, %.1f um2, %.2f um wide at the %s end" \
    ${domain}_guide [llength $members] $area $width $side]
}

# CHECKS
check_constraints
check_fixed_cells
check_supplies

save_stage 1_floorplan
