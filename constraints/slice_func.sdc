# Decoder slice, functional mode

# The test inputs are held at 0 while the slice decodes.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is held at 0 while the slice decodes.
set_case_analysis 0 [get_ports scan_en]

# The period is the caller's where it sets one (a speed grade), else the
# requirements' 117.5 MHz.
if {![info exists core_period]} {
  set core_period 8.5106
}
source [file join [file dirname [info script]] slice.sdc]
