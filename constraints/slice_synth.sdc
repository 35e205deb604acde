# Decoder slice, synthesis

# rst_n is timed as an input here, so that enables get clock gates.
set reset_as_input 1

# Synthesis builds at the layout's period.
source [file join [file dirname [info script]] layout.sdc]
source [file join [file dirname [info script]] slice.sdc]
