# Cluster, timing views

# The views leave the input drivers to the chip, whose own cells drive the
# cluster pins.
set port_drivers 0
source [file join [file dirname [info script]] cluster.sdc]
