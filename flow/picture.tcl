set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros over the upper straps, with no signal wires yet. Small
# cells are not drawn at this scale unless highlighted, so every cell takes
# the colour of the first pattern of HIGHLIGHT that matches its name (the
# GUI's highlight groups 0, 1 and so on).
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set group 0
  foreach pattern $::env(HIGHLIGHT) {
    if {[regexp $pattern [$inst getName]]} {
      gui::highlight_inst [$inst getName] $group
      break
    }
    incr group
  }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -width $::env(WIDTH) \
  -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] $::env(IMAGE)
exit
