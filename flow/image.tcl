foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(DEF)

# The supply mesh would hide the cells, so the picture leaves it out.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
