foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Each region's cells in a colour of their own. Repeaters and clock buffers,
# which join no region, stay grey.
gui::show {
  set colour 0
  foreach group [[ord::get_db_block] getGroups] {
    foreach inst [$group getInsts] {
      gui::highlight_inst [$inst getName] $colour
    }
    incr colour
  }

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  foreach layer {M7 V7 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Regions" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::env(IMAGE_PNG)
} false
