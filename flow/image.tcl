foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

# The supply mesh would hide the cells, so the picture leaves it out.
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
