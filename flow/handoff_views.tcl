# Hand-off timing view of one corner, and the abstract LEF
#
# The flow runs this once a corner, each in a session of its own: with both
# corners loaded, the fast view takes the slow corner's clock-to-output. The
# SDC is the revision's functional one as handed off, with no driving cell,
# because write_timing_model counts the clock port's driving cell into every
# arc and the integrator's own driver takes its place. The implementation SDC
# would give scan_en arcs that no delivered mode has.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb $::env(HANDOFF_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# write_timing_model includes the source latency in the model
set_clock_latency -source 0 [all_clocks]

set corners $::env(CORNERS)
if {[llength $corners] != 1} {
  utl::error FLW 920 "A hand-off view is written with one corner loaded, not '$corners'."
}
write_timing_model -scene $corners $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corners.lib
if {[env_var_equals HANDOFF_LEF 1]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
