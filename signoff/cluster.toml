# Decompression cluster, top level
include = ["signoff/cluster.limits.toml", "signoff/cluster_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/cluster/synth/lid_cluster.v"
def = "build/cluster/final/lid_cluster.def"
gds = "build/cluster/fill/lid_cluster.gds"

# The kit's density rules, on the GDS with the fill of both levels
[decks]
density = true

# The cluster's floorplan check must see a north slice turned the wrong way.
[[fault]]
name = "north_slice_orientation"
build = "sed -i 's/\\(u_slice2 lid_slice + FIXED ( [0-9]* [0-9]* )\\) FS/\\1 N/' build/cluster/place/lid_cluster.def"
command = "make check-cluster-floorplan"
says = "FAIL slice u_slice2"
needs = ["build/cluster/place/lid_cluster.def", "build/cluster/slice_views/lid_slice.lef"]
