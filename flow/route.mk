# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl

# The flow's own repair after global routing is skipped, and flow/global_route_post.tcl repairs instead, so
# that the HB delay cells serve hold repair alone, as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1

# Repair on the global routes leaves slews 30% under the limit. On the routed database of 7f48591, 96 pins
# were over the 320 ps limit after extraction (up to 438 ps) that the global-route estimate had put under
# it, most of them the test-enable pins of the clock-gate copies.
export SLEW_MARGIN = 30
