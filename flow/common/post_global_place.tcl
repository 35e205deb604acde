# Hook after global placement

source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/gate_place.tcl

# Spares come after the stitch, which takes every flop with a scan input.
source $::env(FLOW_COMMON)/spares.tcl
