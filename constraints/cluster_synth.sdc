# Cluster, synthesis

# Both resets are timed as inputs here, so that enables get clock gates.
set reset_as_input 1
source [file join [file dirname [info script]] cluster.sdc]
