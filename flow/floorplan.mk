# Floorplan, SRAM placement, taps and power grid settings

# Floorplan: a 3:2 outline at 54% utilization, sized from the netlist until
# RTL freeze fixes OUTLINE_WIDTH and OUTLINE_HEIGHT (um).
export OUTLINE_UTILIZATION = 0.54
export OUTLINE_ASPECT = 1.5
export OUTLINE_WIDTH =
export OUTLINE_HEIGHT =
export PRE_FLOORPLAN_TCL = $(QRT_FLOW)/outline.tcl
export POST_FLOORPLAN_TCL = $(QRT_FLOW)/scan_swap.tcl

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(QRT_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(QRT_FLOW)/pdn.tcl
export POST_PDN_TCL = $(QRT_FLOW)/supply_check.tcl
