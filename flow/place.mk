# Placement settings

export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(QRT_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(QRT_FLOW)/pins.tcl
export PLACE_PINS_ARGS = -exclude top:*
export PRE_DETAIL_PLACE_TCL = $(QRT_FLOW)/release_density_caps.tcl
export POST_DETAIL_PLACE_TCL = $(QRT_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
