source [file dirname [info script]]/../flow/settings.tcl

read_physical
read_def $::env(IMAGE_DEF)

# The supply mesh would cover the cells, so it is left out of the picture.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
