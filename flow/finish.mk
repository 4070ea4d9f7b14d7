# Fill, final report and GDS settings

# Power layer resistance and netlist names ahead of the final report
export PRE_FINAL_REPORT_TCL = $(QRT_FLOW)/final_prepare.tcl
