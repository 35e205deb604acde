# Decoder slice, synthesis

# rst_n is timed as an input here, so that enables get clock gates.
set reset_as_input 1
source [file join [file dirname [info script]] slice.sdc]
