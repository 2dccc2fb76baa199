set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(DEF)

# Signal wires on M2 to M5 over the cells, without the supply straps, which
# would cover the routing at this scale. The clock trunks are highlighted,
# and the leaf nets, which reach every part of the lane, are left plain.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
foreach layer {M2 M3 M4 M5} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    gui::highlight_net [$net getName] 0
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width $::env(WIDTH) \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] $::env(IMAGE)
exit
