# Cluster, functional mode, 130 MHz grade

set core_period 7.6923
source [file join [file dirname [info script]] cluster_func.sdc]
