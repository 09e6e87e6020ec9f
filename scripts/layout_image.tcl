source [file dirname [info script]]/../flow/settings.tcl

read_physical
read_def $::env(IMAGE_DEF)

set width 900
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# The supply mesh would cover the cells, so it is left out of the picture.
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
