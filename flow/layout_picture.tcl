# Picture of a layout, without the power grid
source flow/layout_views.tcl
read_def $::env(PICTURE_DEF)
# PICTURE_RESOLUTION is in um a pixel; the README's picture takes 0.4
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
