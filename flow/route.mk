# GLOBAL ROUTE
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/final_pre.tcl

# The flow's own repair after global routing is skipped, and flow/global_route_post.tcl repairs instead, so
# that the HB delay cells serve hold repair alone, as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
