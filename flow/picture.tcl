# Picture of a placed layout for the documents

source flow/settings.tcl
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach master $macro_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
read_def $::env(FLOW_DEF)
save_image -width 800 $::env(FLOW_IMAGE)
