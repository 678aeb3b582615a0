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

# cells, macros and pins, with the grid and the wiring left out
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  -display_option [list "Shape Types/Routing/*" false] \
  -display_option [list "Instances/Physical/*" false] \
  -display_option [list "Misc/Detailed view" true] \
  -display_option [list "Shape Types/Pins" true] \
  $::env(LAYOUT_IMAGE)
