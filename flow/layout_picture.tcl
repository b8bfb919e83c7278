# Picture of a layout, without the power grid
source flow/layout_views.tcl
read_def $::env(PICTURE_DEF)
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_FILE)
