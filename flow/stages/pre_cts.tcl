# ==========================================================================
# pre_cts.tcl : clock trunks, then spare cells, before the tree
# ==========================================================================

# The spares keep clear of the trunk buffers and their path, so the
# trunks come first.
source $::env(CLOCK_TRUNK_TCL)
source $::env(SPARES_TCL)
