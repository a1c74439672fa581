# ----------------------------------------------------------------------------
# cts_post.tcl : timing repair once the clock tree is built
# ----------------------------------------------------------------------------

# Port delays count from the tree's mean arrival, so the constraints are
# read again with the tree in place before any repair.
set ::clock_tree_built 1
read_sdc $::env(HTP_FLOW_SDC)
estimate_parasitics -placement

# Balancing the branches moves the mean arrival, so the constraints are
# read once more after it. Off by default: run r23's global route did not
# close with it.
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE)} {
    source flow/clock_balance.tcl
    detailed_placement
    read_sdc $::env(HTP_FLOW_SDC)
    estimate_parasitics -placement
}
repair_timing_helper

detailed_placement
check_placement -verbose
global_connect

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
