# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = flow/detail_route_pre.tcl
