# B0 forecast on a routed database, one corner a session: endpoints under 10 ps
# of hold slack and data nets over 140 ps of slew. Run through the flow's
# "run" target with CORNERS set to one corner, FORECAST_ODB, FORECAST_SPEF
# and FORECAST_OUT.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FORECAST_ODB)
read_spef $::env(FORECAST_SPEF)

set ::clock_tree_built 1
source flow/constraints/func.sdc
set_propagated_clock [all_clocks]

set hold_margin 10.0
set slew_limit 140.0
set corner [lindex $::env(CORNERS) 0]
set block [ord::get_db_block]

proc sta_pin {iterm} {
  return [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Hold endpoints: data inputs of flops and SRAMs, and the outputs
set endpoints 0
set close 0
set worst 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] && ![regexp {^(SDFH|DFFHQN)} $name]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set mterm [[$iterm getMTerm] getName]
    if {$mterm in {CLK clk}} continue
    set pin [sta_pin $iterm]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack > 1e10} continue
    incr endpoints
    if {$slack < $worst} { set worst $slack }
    if {$slack < $hold_margin} { incr close }
  }
}

# Slew on data nets, at their load pins
set data_nets 0
set slow_nets 0
set worst_slew 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {![llength $loads]} continue
  incr data_nets
  set net_slew 0.0
  foreach iterm $loads {
    set pin [sta_pin $iterm]
    if {$pin eq ""} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $net_slew} { set net_slew $slew }
  }
  if {$net_slew > $worst_slew} { set worst_slew $net_slew }
  if {$net_slew > $slew_limit} { incr slow_nets }
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
}

set share [expr {100.0 * ($close + $slow_nets) / $cells}]
set out [open $::env(FORECAST_OUT) w]
puts $out [format {{"corner": "%s", "hold_endpoints": %d, "hold_under_10ps": %d, "worst_hold_ps": %.1f, "data_nets": %d, "nets_over_140ps": %d, "worst_slew_ps": %.1f, "cells": %d, "touched_share_pct": %.2f}} \
  $corner $endpoints $close $worst $data_nets $slow_nets $worst_slew $cells $share]
close $out
puts [format "B0 forecast at %s: %d of %d endpoints under %.0f ps hold slack (worst %.1f ps), %d of %d data nets over %.0f ps (worst %.1f ps), %.2f%% of %d cells" \
  $corner $close $endpoints $hold_margin $worst $slow_nets $data_nets $slew_limit $worst_slew $share $cells]
