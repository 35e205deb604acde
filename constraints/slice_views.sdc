# Decoder slice, timing views

# The views leave the input drivers to the cluster, whose own cells drive
# the slice pins.
set port_drivers 0
source [file join [file dirname [info script]] slice.sdc]
