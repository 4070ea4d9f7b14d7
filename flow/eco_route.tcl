# ECO routing and fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

# The whole design is routed again from the guides. Routing only the changed
# nets among the old wires diverged in run r07, from no violations at 20% of
# the first pass to 1.9 million at 30%. That cause is not confirmed. Every net
# of the routed database keeps its guides beside its wires, and the router may
# route such a net again over its own wires.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -drc_report_iter_step 5 -verbose 1
if {![design_is_routed]} {
  utl::error FLW 930 "The ECO left nets unrouted."
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)

# Fill as in the route stage, and supplies for the cells that the ECO added
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
