# Constraint check of one SDC on a stage's database: every name matches and every endpoint is constrained

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)

sta::redirect_string_begin
source $::env(CHECK_SDC)
set unmatched [sta::redirect_string_end]
set unmatched [regexp -all -inline -line {^.*STA-0(349|35[0-9]|36[0-9]).*$} $unmatched]

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks
set setup_problems [string trim [sta::redirect_string_end]]

puts "$::env(CHECK_SDC) on $::env(CHECK_ODB)"
if {[llength $unmatched] || $setup_problems ne ""} {
  foreach line $unmatched { puts $line }
  puts $setup_problems
  puts "Error: $::env(CHECK_SDC) names objects that do not exist or leaves endpoints unconstrained"
  exit 1
}
puts "constraints clean"
