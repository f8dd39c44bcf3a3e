# ==========================================================================
# post_cts.tcl : constraints read again on the tree, then repair
# ==========================================================================

# Macro clock pins
source $::env(CLOCK_MACROS_TCL)

# Constraints on the tree
# The port budgets count from the mean clock arrival at the registers,
# which exists only once the tree is built, so the constraints are read
# again before timing is repaired.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose
