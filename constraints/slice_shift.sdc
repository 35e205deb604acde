# Decoder slice, scan shift mode

# Shift runs with test_mode set, which bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]
# Every register takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

if {![info exists core_period]} {
  set core_period 50.0
}
set io_budget 20.0
source [file join [file dirname [info script]] slice.sdc]
