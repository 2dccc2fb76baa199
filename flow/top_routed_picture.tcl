set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Signal wires on M2 to M7 over the cells and macros, without the supply
# straps. The fishbone of core_clk (its feed, trunk and ribs, and the lane
# ribs that cross lanes 1 and 2 on M7) is highlighted.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
foreach layer {M2 M3 M4 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[regexp {^core_clk(_(feed|trunk|lane|delay|register_rib|gate_rib))?[0-9]*$} [$net getName]]} {
    gui::highlight_net [$net getName] 0
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width $::env(WIDTH) \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] $::env(IMAGE)
exit
