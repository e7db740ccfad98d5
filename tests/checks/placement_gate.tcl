# The placement gate on the placed layout, with the constraints given in
# GATE_SDC instead of func.sdc

source flow/setup.tcl
read_db $build/3_place.odb
source flow/sdc_guard.tcl
read_sdc $::env(GATE_SDC)
source $platform/setRC.tcl
source flow/checks.tcl
