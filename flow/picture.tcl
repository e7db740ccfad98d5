# Picture of a placed layout for the documents

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(FLOW_DEF)

# At this size single cells are too small to be drawn, so the picture shows
# the placement density instead, with the power grid hidden above it
save_image -width 480 \
  -display_option [list {Nets/Power} false] \
  -display_option [list {Nets/Ground} false] \
  -display_option [list {Heat Maps/Placement Density} true] \
  $::env(FLOW_IMAGE)
