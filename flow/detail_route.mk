# Detailed routing settings

# Fill before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(QRT_FLOW)/route_fill.tcl
