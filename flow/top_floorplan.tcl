source $::env(FLOW_DIR)/load.tcl

read_verilog $::env(NETLIST)
link_design zaratite_jam
read_checked_sdc $::env(SDC)
apply_derates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# MACROS BY NAME
# A lane's number follows "lane" in the names of its block and its SRAMs
# (g_lane[2].u_dup_buffer.u_ram), or the SRAM's own name (u_dup_buffer2).
proc lane_of {name} {
  if {[regexp {(?:lane|dup_buffer|template_store)\\?\[?([0-9]+)} $name -> index]} {
    return $index
  }
  return ""
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "jam_lane"} {
    set lanes([lane_of $name]) $inst
  } elseif {$master eq $sram_master && [regexp {dup_buffer|template_store} $name kind]} {
    set srams($kind,[lane_of $name]) $inst
  }
}
if {[lsort [array names lanes]] ne {0 1 2 3} || [array size srams] != 8} {
  error "found lanes [lsort [array names lanes]] and [array size srams] SRAMs, not 4 and 8"
}
set lane_master [$lanes(0) getMaster]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set sram_width [[$srams(dup_buffer,0) getMaster] getWidth]
set sram_height [[$srams(dup_buffer,0) getMaster] getHeight]

# STACK
# Lanes, channels and the band are stacked from the south. Every macro's
# horizontal pins must land on the M4 tracks (0.012 um + n x 0.048 um), so
# an R0 lane starts on the pitch and a mirrored one ends half a pitch past
# it. A channel grows by less than a pitch where that needs it.
set pitch [dbu 0.048]
proc on_track {y orient height} {
  global pitch
  set target [expr {$orient eq "MX" ? $pitch / 2 : 0}]
  set edge [expr {$orient eq "MX" ? $y + $height : $y}]
  return [expr {$y + ($target - $edge % $pitch + $pitch) % $pitch}]
}

set lane_x [dbu $top_margin_x]
set y(3) [on_track 0 [lindex $top_lane_orients 3] $lane_height]
set y(2) [on_track [expr {$y(3) + $lane_height + [dbu $top_lane_channel]}] \
  [lindex $top_lane_orients 2] $lane_height]
set band_bottom [expr {$y(2) + $lane_height + [dbu $top_band_gap]}]
set halo [dbu $top_macro_halo]
set band_rows [dbu $top_band_rows]
set sram_row(1) [on_track [expr {$band_bottom + $band_rows + $halo}] R0 0]
set sram_row(0) [on_track [expr {$sram_row(1) + $sram_height + [dbu $top_sram_row_gap]}] R0 0]
set band_top [expr {$sram_row(0) + $sram_height + $halo + $band_rows}]
set y(1) [on_track [expr {$band_top + [dbu $top_band_gap]}] [lindex $top_lane_orients 1] $lane_height]
set y(0) [on_track [expr {$y(1) + $lane_height + [dbu $top_lane_channel]}] \
  [lindex $top_lane_orients 0] $lane_height]

# The core is the whole die, on whole rows and sites, so that it holds the
# lanes. Rows outside the band are removed below.
foreach lib [$db getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} {
    break
  }
}
set site_width [$row_site getWidth]
set row_height [$row_site getHeight]
set die_width [expr {(2 * $lane_x + $lane_width + $site_width - 1) / $site_width * $site_width}]
set die_height [expr {($y(0) + $lane_height + $row_height - 1) / $row_height * $row_height}]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list 0 0 [um $die_width] [um $die_height]]
source $platform/openRoad/make_tracks.tcl
puts [format "top die %.3f x %.3f um, band %.3f to %.3f um" \
  [um $die_width] [um $die_height] [um $band_bottom] [um $band_top]]

# PLACE MACROS
foreach index {0 1 2 3} {
  place_macro -macro_name [$lanes($index) getName] -exact \
    -location [list [um $lane_x] [um $y($index)]] -orientation [lindex $top_lane_orients $index]
  $lanes($index) setPlacementStatus FIRM
}

# Each lane's pair faces across its pin channel at its end of the band:
# lanes 0 and 1 in the north row, 2 and 3 in the south row.
set band_west [expr {$lane_x + [dbu $top_band_margin_x]}]
set band_east [expr {$lane_x + $lane_width - [dbu $top_band_margin_x]}]
set pair_width [expr {2 * $sram_width + [dbu $top_sram_channel]}]
foreach index {0 1 2 3} {
  if {[lindex $top_sram_ends $index] eq "west"} {
    set x [expr {$band_west / $pitch * $pitch}]
  } else {
    set x [expr {($band_east - $pair_width) / $pitch * $pitch}]
  }
  set row $sram_row([expr {$index / 2}])
  foreach kind {dup_buffer template_store} orient $top_sram_orients {
    place_macro -macro_name [$srams($kind,$index) getName] -exact \
      -location [list [um $x] [um $row]] -orientation $orient
    $srams($kind,$index) setPlacementStatus FIRM
    set x [expr {$x + $sram_width + [dbu $top_sram_channel]}]
  }
}

# ROWS
# Rows stay in the band, clear of the SRAMs by the halo, so that the
# channels between partitions hold no cells. Outside the band a row keeps
# only its ends west and east of the lanes, where the port buffers stand.
# The band's rows are cut around the SRAMs before the port columns are
# made, so that the lanes' halo leaves the columns whole.
set strip_sites [expr {($lane_x - [dbu $top_port_gap]) / $site_width}]
set east_x [expr {$die_width - $strip_sites * $site_width}]
set strip_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} {
    lappend strip_rows [list [$row getName] [$box yMin] [$row getOrient]]
    odb::dbRow_destroy $row
  }
}
cut_rows -halo_width_x $top_macro_halo -halo_width_y $top_macro_halo
# The columns' rows keep two rows clear of the die's south and north edges,
# since a cell's rails and wells reach past its row and would leave the die.
set core_margin [expr {2 * $row_height}]
foreach strip_row $strip_rows {
  lassign $strip_row name row_y orient
  if {$row_y < $core_margin || $row_y + $row_height > $die_height - $core_margin} {
    continue
  }
  foreach {side x} [list west 0 east $east_x] {
    odb::dbRow_create $block ${name}_$side $row_site $x $row_y $orient HORIZONTAL $strip_sites $site_width
  }
}
# The rows are already clear of the macros, so the taps take no halo of
# their own, which would cut the port columns again beside the lanes.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

# The port columns are blocked between their end caps until the port
# buffers go in, after placement, or the placer spills the band's logic
# into them.
set cap_width [[$db findMaster $tap_cell] getWidth]
foreach {x1 x2} [list 0 [expr {$strip_sites * $site_width}] $east_x $die_width] {
  odb::dbBlockage_create $block [expr {$x1 + $cap_width}] 0 [expr {$x2 - $cap_width}] $band_bottom
  odb::dbBlockage_create $block [expr {$x1 + $cap_width}] $band_top [expr {$x2 - $cap_width}] $die_height
}

# POWER GRID
# M6 and M7 cross everything and meet the lanes' M5 pins; M5 straps join
# the band's rails and, in a grid of their own, the SRAMs' M4 rails. The
# grid covers the core, and its straps end half a rail past it, so the core
# is drawn in to the rows first and no strap reaches past the die.
set core_box [odb::Rect]
$core_box init 0 $core_margin $die_width [expr {$die_height - $core_margin}]
$block setCoreArea $core_box
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $top_m5_pitch -offset [expr {$top_m5_pitch / 4}]
add_pdn_stripe -grid top -layer M6 -width $top_m6_width -spacing 0.096 \
  -pitch $top_m6_pitch -offset [expr {$top_m6_pitch / 4}]
add_pdn_stripe -grid top -layer M7 -width $top_m7_width -spacing 0.096 \
  -pitch $top_m7_pitch -offset [expr {$top_m7_pitch / 4}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The kit's rules want 45 nm between V6 cuts, more than pdngen's own via
# arrays leave, so the cut pitch is set.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}

define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $top_macro_halo $top_macro_halo $top_macro_halo $top_macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $top_sram_strap_pitch -offset [expr {$top_sram_strap_pitch / 2}]
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

define_pdn_grid -name lanes -macro -cells jam_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M5 M6}
pdngen

# PINS
# A lane's scan ports stand at the die edge level with the lane's pin edge,
# on the side of the lane pin that each one meets, so that a chain enters
# and leaves its lane over a few microns of wire. The lane's words keep the
# rest of its height.
proc edge_span {side y1 y2} {
  return "$side:[format %.3f [um $y1]]-[format %.3f [um $y2]]"
}

set scan_strip [dbu 6.0]
set lane_middle [expr {$lane_x + $lane_width / 2}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[} $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      set side [expr {([$box xMin] + [$box xMax]) / 2 < $lane_middle ? "left" : "right"}]
      dict lappend lane_scan_ports "[lane_of [[$iterm getInst] getName]] $side" $name
    }
  }
}

set gap_below [list [dbu $top_lane_channel] [dbu $top_band_gap] 0 0]
set gap_above [list 0 0 [dbu $top_band_gap] [dbu $top_lane_channel]]
foreach index {0 1 2 3} {
  set bottom $y($index)
  set top [expr {$y($index) + $lane_height}]
  if {[lindex $top_lane_orients $index] eq "MX"} {
    set words [list [expr {$bottom + [dbu 1.0]}] [expr {$top - $scan_strip}]]
    set scan [list [expr {$top - $scan_strip}] [expr {$top + [lindex $gap_above $index]}]]
  } else {
    set words [list [expr {$bottom + $scan_strip}] [expr {$top - [dbu 1.0]}]]
    set scan [list [expr {$bottom - [lindex $gap_below $index]}] [expr {$bottom + $scan_strip}]]
  }
  set_io_pin_constraint -region [edge_span left {*}$words] \
    -pin_names [port_names [list rx_clk$index rx_rst_n$index rx_word$index*]]
  set_io_pin_constraint -region [edge_span right {*}$words] -pin_names [port_names tx_word$index*]
  foreach side {left right} {
    if {[dict exists $lane_scan_ports "$index $side"]} {
      set_io_pin_constraint -region [edge_span $side {*}$scan] \
        -pin_names [dict get $lane_scan_ports "$index $side"]
    }
  }
}

set lane_scan_names [concat {*}[dict values $lane_scan_ports]]
set top_scan_in {}
set top_scan_out {}
foreach name [port_names {scan_in* scan_out*}] {
  if {$name ni $lane_scan_names} {
    lappend top_scan_[expr {[string match scan_in* $name] ? "in" : "out"}] $name
  }
}
set_io_pin_constraint -region [edge_span left $band_bottom $band_top] \
  -pin_names [concat [port_names {core_clk core_rst_n scan_en scan_mode}] $top_scan_in]
set_io_pin_constraint -region [edge_span right $band_bottom $band_top] \
  -pin_names [concat [port_names {tx_clk tx_rst_n}] $top_scan_out]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2

# CHECKS
check_constraints
# Band rows keep the full halo from the SRAMs, as cut_rows made them, and
# the port columns keep top_port_gap from the lanes.
check_fixed_cells $top_port_gap
check_supplies

save_stage 1_floorplan
