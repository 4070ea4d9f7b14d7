# ECO routing and fill

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

# Clock nets keep their wires, so that the clock arrivals that the repair
# timed stay as they were; every other net is routed again from its guides.
# Run r12 routed the whole design again, clock nets too; the new clock wires
# put a capture leaf 72 ps after its launch leaf, and hold at FF went from
# +15.0 ps after the repair to -10.8 ps. Run r13 kept the wires of every net that the
# repair had not changed; the router then stopped in its first pass with
# DRT-1231 on the scan enable pin of a flop that the ECO had not touched
# (pin access is worked out again in the routing session, among the old
# wires). Keeping the wires of the clock nets alone leaves far fewer pins in
# that state. The router keeps nets that have wires as drawn in its first
# three passes; later passes repair any violation left, near which they may
# move old wires too. The wires come from the routed database as drawn: the
# extraction that the repair reads ran in a session of its own
# (flow/eco_extract.tcl), because extraction re-encodes the wires in memory.
set kept 0
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    incr kept
    continue
  }
  odb::dbWire_destroy $wire
  incr cleared
}
puts "ECO route: $kept clock nets keep their wires, $cleared nets are routed again"
if {$kept == 0} {
  utl::error FLW 932 "No clock net has wires to keep."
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
