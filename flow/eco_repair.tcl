# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/eco_extracted.spef

proc extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_extracted $spef
}

proc read_extracted {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_state {label} {
  puts "=== $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  set slew_violations [sta::max_slew_violation_count]
  puts "max slew violations: $slew_violations"
}

# Each instance's master and each net's pins
proc snapshot {block} {
  set instances [dict create]
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] [[$inst getMaster] getName]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $instances $nets]
}

# Extraction with the platform's rules gave sign-off's slack to 0.02 ps on
# run r06, so the repair starts from the figures that sign-off will judge.
define_process_corner -ext_model_index 0 X
extract $spef
report_state "routed database, extracted"

lassign [snapshot $block] instances_before nets_before

# Repairs on extracted wires. The route estimate is made first so that the
# nets that a repair changes are estimated from the incremental global route;
# the extraction then replaces it on every net.
global_route -start_incremental
estimate_parasitics -global_routing
read_extracted $spef
report_state "before repair: extracted wires over the route estimate"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
report_state "after repair, changed nets estimated"

# Only new and resized cells are legalised
set changed_instances {}
set ::eco_locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $instances_before $name]} {
    if {[dict get $instances_before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend ::eco_locked $inst
      }
      continue
    }
  }
  lappend changed_instances $inst
}
detailed_placement
foreach inst $::eco_locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets whose pins changed or whose cells moved get new guides
set moved {}
foreach inst $changed_instances {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set moved [$net getName] 1 }
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set same [expr {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [lsort $pins]}]
  if {$same && ![dict exists $moved $name]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed_nets
}
puts "ECO: [llength $changed_instances] cells added or resized, $changed_nets nets with new guides"
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_placed.odb

# The whole design is routed again from the guides. Routing only the changed
# nets among the old wires diverged in run r07, from no violations at 20% of
# the first pass to 1.9 million at 30%.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
if {![design_is_routed]} {
  utl::error FLW 930 "The ECO left nets unrouted."
}

extract $spef
report_state "after the ECO's routing, extracted"
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
