# Picture of a placed layout for the documents

source flow/settings.tcl
foreach view $lefs { read_lef $view }
read_def $::env(FLOW_DEF)
save_image -width 600 $::env(FLOW_IMAGE)
