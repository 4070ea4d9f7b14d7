# Floorplan, SRAM placement, taps and power grid settings

# Floorplan: a 3:2 outline at 54% utilization. The die is fixed since RTL
# freeze at the size that outline.tcl computed from the frozen netlist (um).
# Clear both values to size the die from the netlist again.
export OUTLINE_UTILIZATION = 0.54
export OUTLINE_ASPECT = 1.5
export OUTLINE_WIDTH = 288.36
export OUTLINE_HEIGHT = 192.24
export PRE_FLOORPLAN_TCL = $(QRT_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(QRT_FLOW)/scan_swap.tcl

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(QRT_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(QRT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(QRT_FLOW)/supply_check.tcl
