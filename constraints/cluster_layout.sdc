# Cluster, layout

# The flow copies this file into its results, so the files that it reads are
# named by the flow's settings.
source $::env(LAYOUT_SDC)
source $::env(CLUSTER_TEST_SDC)
