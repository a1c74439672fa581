# ----------------------------------------------------------------------------
# cts_pre.tcl : the designed clock levels, before the tree builder
# ----------------------------------------------------------------------------

# The script places the clock gates with their registers and builds the
# levels above the leaves (flow/clock_tree.tcl), then hands the tree
# builder the nets below which it makes the leaf levels.
source flow/clock_tree.tcl
clock_tree::build
