# Revision B0 timing ECO on the routed A0 database

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(QRT_FLOW)/slew_relay.tcl
read_db $::env(B0_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# One extraction serves both corners, since ASAP7 has one set of rules.
proc read_extracted {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(B0_SPEF)
  }
}

# Pins over their slew limit at any corner, split into clock and data nets
proc slew_violators {block} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set clock 0
  set data 0
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin_name [lindex $line 0]
    set slash [string last / $pin_name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
    set net "NULL"
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
      if {$iterm ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { incr clock } else { incr data }
  }
  return [list $clock $data]
}

proc report_state {label} {
  puts "=== $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  lassign [slew_violators [ord::get_db_block]] clock data
  puts "max slew violations: [sta::max_slew_violation_count] ($clock on clock nets, $data on data nets)"
}

# The port budgets count from the clock arrivals of the built tree, so the
# wires are read before the SDC. They are read again after it, because a load
# set after the SPEF is timed wrongly until then.
read_extracted
set ::clock_tree_built 1
source $::env(B0_SDC)
set_propagated_clock [all_clocks]
read_extracted
report_state "A0 database, extracted, B0 constraints"

# Frozen objects
# The clock nets, every cell that drives one and the port nets are dont_touch.
# The marks are taken off again before the database is written, so that later
# stages see the database as A0 left it. Registers and SRAMs are not marked,
# because a dont_touch load pin takes no buffer in front of it (RSZ-3006 on an
# SRAM address pin of r12). Their masters are kept from resizing by dont_use
# instead, and the unchanged cells are locked around legalisation below.
set frozen_nets {}
set frozen_cells {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
    lappend frozen_nets $net
  }
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend frozen_cells [$iterm getInst] }
  }
}
set_dont_use [get_lib_cells {ASYNC_DFF* DFF* SDF* DHL* DLL* ICG*}]
set frozen_cells [lsort -unique $frozen_cells]
set frozen_cells [lmap inst $frozen_cells { expr {[$inst isDoNotTouch] ? [continue] : $inst} }]
# A net into a frozen cell (a clock gate's enable) is frozen too: the repair
# stops with RSZ-3006 when it would buffer in front of a dont_touch pin.
foreach inst $frozen_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} continue
    if {$net ni $frozen_nets} { lappend frozen_nets $net }
  }
}
foreach net $frozen_nets { $net setDoNotTouch 1 }
foreach inst $frozen_cells { $inst setDoNotTouch 1 }
puts "B0: [llength $frozen_nets] clock, port and clock gate enable nets and [llength $frozen_cells] clock tree cells frozen"

# Fillers go, so that new cells find room; the route stage fills again.
remove_fillers

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set nets_before [$net getName] [lsort $pins]
}

# Repair on extracted wires
# Changed nets are estimated from placement, and the extraction covers the
# others. The incremental global route gives guides to every net that the
# repair changes.
global_route -start_incremental
estimate_parasitics -placement
read_extracted

# repair_design reads only the design's limit, not the data-path limit of the
# SDC, so the data-net limit is made the design's while it runs. Clock nets are
# dont_touch, so the tree is not repaired to it.
set_max_transition 140 [current_design]
repair_design -slew_margin $::env(B0_SLEW_MARGIN) -verbose
set_max_transition 200 [current_design]
foreach name [relay_slew_violators $block BUFx4f_ASAP7_75t_L b0_slew_relay] {
  est::estimate_parasitic_net [get_nets $name]
}

# On r12's final database setup repair stopped with RSZ-0074 when it rebuffered
# net _008418_ from its stored global route, whose guides reach one of its two
# pins. Setup is therefore repaired by sizing, Vt swaps and pin swaps alone.
repair_timing -setup -setup_margin $::env(B0_SETUP_MARGIN) -repair_tns 100 \
  -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(B0_HOLD_MARGIN) -setup_margin 0 -verbose
report_state "after repair, changed nets estimated"
foreach corner $::env(CORNERS) {
  puts "--- $corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only
  report_check_types -max_slew -scenes $corner -violators
}

# Legalise new and resized cells only
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    continue
  }
  lappend changed_cells $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# New guides for nets whose pins changed or whose cells moved
set touched [dict create]
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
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
  if {$same && ![dict exists $touched $name]} continue
  if {[$net getSigType] eq "CLOCK"} {
    utl::error FLW 950 "Clock net $name was changed by the repair."
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed_nets
}
puts "B0: [llength $changed_cells] cells added or resized, $changed_nets nets with new guides"
global_route -end_incremental

foreach net $frozen_nets { $net setDoNotTouch 0 }
foreach inst $frozen_cells { $inst setDoNotTouch 0 }
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(B0_OUTPUT_SDC)
orfs_write_db $::env(RESULTS_DIR)/$::env(B0_OUTPUT)
