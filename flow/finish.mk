# Fill, final report and GDS settings

# The platform gives M8 and M9 no resistance, which stops the final report's
# grid analysis. These are the values of the extraction rules.
export PRE_FINAL_REPORT_TCL = $(QRT_FLOW)/final_layer_rc.tcl
