# Picture of the routed layout for the documents

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(FLOW_DEF)

# Single cells are too small to be seen at this size, so the picture shows
# the signal wires over the memories, with the power grid hidden
save_image -width 480 \
  -display_option [list {Nets/Power} false] \
  -display_option [list {Nets/Ground} false] \
  $::env(FLOW_IMAGE)
