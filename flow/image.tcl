foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible [expr {[info exists ::env(IMAGE_NETS)] && $::env(IMAGE_NETS)}]
save_image -width 1600 $::env(IMAGE)
