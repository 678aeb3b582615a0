set settings [open $::env(LAYOUT_SETTINGS)]
while {[gets $settings line] >= 0} {
  regexp {^([A-Z_]+):\s*(.*)$} $line -> name value
  set setting($name) $value
}
close $settings

foreach lef [concat $setting(TECH_LEF) $setting(SC_LEF) $setting(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(LAYOUT_IMAGE)
