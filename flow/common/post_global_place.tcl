# Hook after global placement

source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/gate_place.tcl
