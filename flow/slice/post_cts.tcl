# Slice constraints after the clock tree

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing is repaired.
set ::clock_tree_built 1
source $::env(SLICE_LAYOUT_SDC)
estimate_parasitics -placement

# repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
