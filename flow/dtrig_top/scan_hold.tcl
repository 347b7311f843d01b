# Hold in scan shift at the top. The shift budgets count from the built tree's mean arrival of
# scan_clk, so the constraints are read as after the tree.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/scan_hold.tcl
