# Decoder slice, functional mode

# The test inputs are held at 0 while the slice decodes.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is held at 0 while the slice decodes.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] slice.sdc]
