# Clock gate and SRAM clock taps, constraints after the tree, and timing repair

source $::env(QRT_FLOW)/common.tcl
source $::env(QRT_FLOW)/slew_relay.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The first choice of taps is judged by the placement estimate and the second
# by the global route. While the route is in use, every change stays inside an
# incremental session, so each round routes only the tap nets again. The
# incremental route may keep some overflow, because this route only serves
# timing and the route stage starts afresh. Without that it stopped on GRT-0116
# after legalization in run r16.
set ::tap_parasitics placement
proc estimate_tap_parasitics {} {
  if {$::tap_parasitics eq "placement"} {
    estimate_parasitics -placement
    return
  }
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}

proc arrival_of {iterm} {
  set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return "" }
  return [get_property $pin arrival_max_rise]
}

# Clock pins of the flops that clk_core reaches
proc clock_core_pins {} {
  set pins {}
  foreach inst [flops] {
    if {[clock_domain $inst] ne "clk_core"} continue
    lappend pins [get_pins [string map {\\ ""} [$inst getName]]/CLK]
  }
  if {![llength $pins]} {
    utl::error FLW 911 "No clk_core flop has a clock after the tree."
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  return [expr {$count ? $total / $count : 1e9}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pin of a net nearest to a point: {distance x y} in dbu
proc nearest_pin {net x y} {
  set best [list 1e9 0 0]
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set d [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$d < [lindex $best 0]} { set best [list $d $pin_x $pin_y] }
  }
  return $best
}

# Delay (ps) of a BUFx12 driving a wire of this length (um) with the
# platform's clock estimate, Elmore terms of the buffer and of the wire
proc wire_delay {distance} {
  return [expr {0.15 * $distance + 0.0037 * $distance * $distance}]
}

# Tap choices for a sink at a point: {predicted net pin_x pin_y relay}. The
# delay offsets cover the branch buffer and the sink's own stages, with a
# relay adding one buffer halfway.
proc tap_options {x y offset relay_offset} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set options {}
  foreach net $::candidates {
    lassign [nearest_pin $net $x $y] distance pin_x pin_y
    set distance [expr {double($distance) / $dbu}]
    if {$distance > $::relay_reach} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set arrival [arrival_of $driver]
    if {$arrival eq ""} continue
    if {$distance <= $::reach} {
      lappend options [list [expr {$arrival + $offset + [wire_delay $distance]}] $net $pin_x $pin_y 0]
    }
    lappend options [list [expr {$arrival + $relay_offset + 2.0 * [wire_delay [expr {$distance / 2.0}]]}] \
      $net $pin_x $pin_y 1]
  }
  return $options
}

# Clock pins of the flops below a clock gate, through the buffers of its own tree
proc gated_flops {gate} {
  set found {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[flop_master [$inst getMaster]]} {
        lappend found [get_pins [string map {\\ ""} [$inst getName]]/CLK]
      } elseif {[pass_through_master [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $found
}

# Arrival that a tap is judged by: the SRAM clock pin, or the mean over the
# flops of a clock gate
proc tap_arrival {inst tap} {
  if {![dict exists $tap flops]} {
    return [arrival_of [$inst findITerm clk]]
  }
  return [mean_arrival [dict get $tap flops]]
}

# Connects a tap to a tree net. A tap can add a relay buffer halfway along
# the wire to its sink, for a step between two tree levels or a longer reach.
proc connect_tap {tap net location relay} {
  set branch [dict get $tap buffer]
  set input [$branch findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  $branch setLocation {*}$location
  set cell [dict get $tap relay]
  set sink [dict get $tap sink]
  foreach iterm [list [$cell findITerm A] [$cell findITerm Y] $sink] {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  }
  if {$relay} {
    [$cell findITerm A] connect [dict get $tap branch_net]
    [$cell findITerm Y] connect [dict get $tap relay_net]
    $sink connect [dict get $tap relay_net]
    lassign [location_of [$sink getInst]] x y
    $cell setLocation [expr {([lindex $location 0] + $x) / 2}] [expr {([lindex $location 1] + $y) / 2}]
  } else {
    $sink connect [dict get $tap branch_net]
  }
}

# Measures every connected tap and keeps its best choice so far. A choice is
# matched by net and relay only, because the pin it names moves when the
# cells are legalized.
proc score_taps {taps_name target} {
  upvar $taps_name taps
  dict for {inst tap} $taps {
    if {![dict exists $tap choice]} continue
    dict set taps $inst target $target
    set tap [dict get $taps $inst]
    set arrival [tap_arrival $inst $tap]
    set choice [dict get $tap choice]
    set key [list [lindex $choice 0] [lindex $choice 3]]
    set predicted ""
    foreach option [dict get $tap options] {
      if {[list [lindex $option 1] [lindex $option 4]] eq $key} { set predicted [lindex $option 0] }
    }
    if {$predicted eq ""} continue
    set error [expr {abs($arrival - $target)}]
    set tried [expr {[dict exists $tap tried] ? [dict get $tap tried] : {}}]
    if {$key ni [lmap trial $tried { lindex $trial 0 }]} {
      lappend tried [list $key [expr {$arrival - $predicted}]]
      dict set taps $inst tried $tried
    }
    if {$error < [dict get $tap error] || $choice eq [dict get $tap best]} {
      dict set taps $inst error $error
      dict set taps $inst best $choice
    }
  }
}

# All taps of a kind are chosen together, and the parasitics estimated once a
# round. Each prediction is corrected by the mean error of that tap's own
# trials, and no choice is tried twice. Each tap keeps its best choice. The
# target is the mean arrival at the reference pins less an offset, measured
# again every round, because the taps load the tree nets that they hang on.
# Taps that are already connected are measured before the first round.
proc choose_taps {taps_name window reference offset} {
  upvar $taps_name taps
  set target [expr {[mean_arrival $reference] - $offset}]
  score_taps taps $target
  for {set round 0} {$round < 10} {incr round} {
    set open 0
    dict for {inst tap} $taps {
      dict set taps $inst target $target
      set tap [dict get $taps $inst]
      if {[dict get $tap error] <= $window} continue
      set tried [expr {[dict exists $tap tried] ? [dict get $tap tried] : {}}]
      set correction 0.0
      foreach trial $tried {
        set correction [expr {$correction + [lindex $trial 1] / double([llength $tried])}]
      }
      set tried_keys [lmap trial $tried { lindex $trial 0 }]
      set ranked [lsort -real -index 0 [lmap option [dict get $tap options] {
        if {[list [lindex $option 1] [lindex $option 4]] in $tried_keys} continue
        list [expr {abs([lindex $option 0] + $correction - [dict get $tap target])}] {*}$option
      }]]
      if {![llength $ranked]} continue
      incr open
      lassign [lindex $ranked 0] score predicted net pin_x pin_y relay
      connect_tap $tap $net [list $pin_x $pin_y] $relay
      dict set taps $inst choice [lrange [lindex $ranked 0] 2 end]
    }
    if {!$open} break
    estimate_tap_parasitics
    set target [expr {[mean_arrival $reference] - $offset}]
    score_taps taps $target
  }

  dict for {inst tap} $taps {
    lassign [dict get $tap best] net pin_x pin_y relay
    connect_tap $tap $net [list $pin_x $pin_y] $relay
    dict set taps $inst choice [dict get $tap best]
  }
  estimate_tap_parasitics
}

# New choices for every tap from the present arrivals, with the trials of
# the last parasitics forgotten
proc renew_options {taps_name} {
  upvar $taps_name taps
  dict for {inst tap} $taps {
    dict set taps $inst options [tap_options {*}[dict get $tap at] {*}[dict get $tap offsets]]
    dict set taps $inst tried {}
    dict set taps $inst error 1e9
  }
}

# Relays that no tap uses
proc remove_unused_relays {taps_name} {
  upvar $taps_name taps
  dict for {inst tap} $taps {
    if {[lindex [dict get $tap best] 3]} continue
    odb::dbInst_destroy [dict get $tap relay]
    odb::dbNet_destroy [dict get $tap relay_net]
  }
}

# Padding at the root of the ungated tree
# An engine gate's own tree takes longer from the gate to its flops than the
# ungated tree takes below its root, so UNGATED_CLOCK_PAD buffers go in front
# of that root, and the gates can be tapped above, between or below them.
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set root [$block findInst clkbuf_0_clk_core]
if {$root eq "NULL"} {
  utl::error FLW 915 "The ungated tree has no root buffer clkbuf_0_clk_core."
}
set root_input [$root findITerm A]
set net [$root_input getNet]
lassign [location_of $root] root_x root_y
for {set index 0} {$index < $::env(UNGATED_CLOCK_PAD)} {incr index} {
  set pad [odb::dbInst_create $block $tap_master clock_pad_$index]
  $pad setLocation $root_x $root_y
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block clock_pad_net_$index]
  $pad_net setSigType CLOCK
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $root_input disconnect
  $root_input connect $pad_net
  set net $pad_net
}
estimate_parasitics -placement

# Mean arrival at the ungated flops, at the slow corner. The clock gates are
# still off the tree, so their flops have no clock yet.
set ungated_pins [clock_core_pins]
set flop_arrival [mean_arrival $ungated_pins]
puts [format "Mean clk_core arrival at %d ungated flops: %.1f ps" [llength $ungated_pins] $flop_arrival]

# Tap candidates: every net of the ungated clk_core tree, that is, the port
# net and each net that a clock buffer on it drives, without clock gates.
set ::candidates {}
set queue [list [$block findNet clk_core]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend ::candidates $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

# Clock gate taps
# Each gate takes its clock from one buffer at the tapped net, chosen so that
# the mean arrival at its flops meets the ungated mean. The first guess for
# its own tree is 200 ps, and the correction of each round takes up the rest.
# As with the SRAMs, the buffer sits at the tapped net and drives the wire to
# the gate, so the wire does not slow the tree net.
set ::reach 150.0
set ::relay_reach 250.0
set gate_taps {}
foreach gate $::clock_gates {
  lassign [location_of $gate] x y
  set name [string map {\\ "" . _ [ "" ] ""} [$gate getName]]
  set branch [odb::dbInst_create $block $tap_master ${name}_clock_branch]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_clock_branch_net]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  set relay [odb::dbInst_create $block $tap_master ${name}_clock_relay]
  $relay setLocation $x $y
  $relay setPlacementStatus PLACED
  set relay_net [odb::dbNet_create $block ${name}_clock_relay_net]
  $relay_net setSigType CLOCK

  set options [tap_options $x $y 230.0 260.0]
  if {![llength $options]} {
    utl::error FLW 914 "No clock tree net within $::relay_reach um of [$gate getName]."
  }
  dict set gate_taps $gate [dict create buffer $branch relay $relay sink [$gate findITerm CLK] \
    branch_net $branch_net relay_net $relay_net at [list $x $y] offsets {230.0 260.0} options $options \
    target $flop_arrival error 1e9 best "" flops [gated_flops $gate]]
}
choose_taps gate_taps 10.0 $ungated_pins 0.0

set flop_pins [clock_core_pins]
set flop_arrival [mean_arrival $flop_pins]

# SRAM clock taps
# Each SRAM clock pin gets its own buffer beside the pin, fed from the tree net
# whose arrival best gives the lead ahead of the flops. The lead gives SRAM
# inputs their hold margin without delay cells, and the SRAM outputs gain the
# same time. A tap wired straight to the 25 fF pin from a distant leaf net
# arrived over 100 ps late, so the buffer drives the pin and the long wire sees
# only its input. A second buffer at the tapped net drives that wire. Hung on
# the tree net itself, the wire slowed every flop below the tap, which doubled
# the skew at the flops in run r06.
set lead $::env(SRAM_CLOCK_LEAD)
set target [expr {$flop_arrival - $lead}]
set tap_width [$tap_master getWidth]
set sram_taps {}
foreach entry $::sram_clock_pins {
  lassign $entry inst original
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Buffer outside the macro edge that holds the pin
  set macro [$inst getBBox]
  if {$x - [$macro xMin] < [$macro xMax] - $x} {
    set buffer_x [expr {[$macro xMin] - $tap_width - round(2.5 * $dbu)}]
  } else {
    set buffer_x [expr {[$macro xMax] + round(2.5 * $dbu)}]
  }
  set name [string map {\\ "" . _ [ "" ] ""} [$inst getName]]
  set buffer [odb::dbInst_create $block $tap_master ${name}_clock_tap]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block ${name}_clock_tap_net]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net

  # Branch buffer, placed at the tapped net, and a relay for long wires
  set branch [odb::dbInst_create $block $tap_master ${name}_clock_branch]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_clock_branch_net]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  set relay [odb::dbInst_create $block $tap_master ${name}_clock_relay]
  $relay setLocation $buffer_x $y
  $relay setPlacementStatus PLACED
  set relay_net [odb::dbNet_create $block ${name}_clock_relay_net]
  $relay_net setSigType CLOCK

  # Predicted arrival: the driver's, the buffers and the wire between them.
  # The engine SRAMs lie in the north band, where the ungated tree has only
  # late leaves, so their early nets are at the root, beyond the reach of a
  # single wire.
  set options [tap_options $buffer_x $y 50.0 80.0]
  if {![llength $options]} {
    utl::error FLW 912 "No clock tree net within $::relay_reach um of [$inst getName]/clk."
  }
  dict set sram_taps $inst [dict create buffer $branch relay $relay sink [$buffer findITerm A] \
    branch_net $branch_net relay_net $relay_net at [list $buffer_x $y] offsets {50.0 80.0} options $options \
    target $target error 1e9 best ""]
}
choose_taps sram_taps 10.0 $flop_pins $lead

# Taps against the global route
# The placement estimate makes long clock wires slower than they route (port
# to root 167 ps estimated and 114 ps routed in run r15), so gates fed over
# 100 to 140 um came out 20 to 45 ps early. Every tap is chosen again on a
# global route of the whole block, gates first and then SRAMs.
global_route -congestion_iterations 30
set ::tap_parasitics global_routing
estimate_parasitics -global_routing
global_route -start_incremental

# Flop clock pins over the sign-off's clock-pin slew
# Where a gate's flops are spread between their engine and dispatch, the
# builder leaves long leaf wires (17 command-register clock pins over 60 ps
# at TT on r28). Pins over CTS_CLOCK_PIN_SLEW on this route share a buffer of
# their driver's type halfway along their net, before the gates are tapped
# again. A second round takes what the first leaves.
for {set round 0} {$round < 2} {incr round} {
  set groups [late_clock_pins $::env(CTS_CLOCK_PIN_SLEW) $::env(CLOCK_RELAY_SPAN)]
  set relayed [relay_pins $block $groups "" clock_pin_relay_$round]
  puts "Clock pins over $::env(CTS_CLOCK_PIN_SLEW) ps, round $round: [expr {[llength $relayed] / 2}] relay buffers"
  estimate_tap_parasitics
}
renew_options gate_taps
choose_taps gate_taps 10.0 $ungated_pins 0.0
set flop_arrival [mean_arrival $flop_pins]
renew_options sram_taps
choose_taps sram_taps 10.0 $flop_pins $lead
remove_unused_relays gate_taps
remove_unused_relays sram_taps
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

set flop_arrival [mean_arrival $flop_pins]
puts [format "Mean clk_core arrival at %d flops on the global route: %.1f ps, %.1f ps at the ungated flops" \
  [llength $flop_pins] $flop_arrival [mean_arrival $ungated_pins]]
dict for {gate tap} $gate_taps {
  set arrival [tap_arrival $gate $tap]
  lassign [dict get $tap best] net pin_x pin_y relay
  puts [format "%s from %s%s: flops at %.1f ps, %+.1f ps from the mean" [$gate getName] [$net getName] \
    [expr {$relay ? " with a relay" : ""}] $arrival [expr {$arrival - $flop_arrival}]]
}
dict for {inst tap} $sram_taps {
  set arrival [tap_arrival $inst $tap]
  set lead_found [expr {$flop_arrival - $arrival}]
  puts [format "%s/clk from %s: %.1f ps, %.1f ps ahead of the flops" [$inst getName] \
    [[lindex [dict get $tap best] 0] getName] $arrival $lead_found]
  # A lead just outside the range on this estimate is left to the clock check
  # on the final database. Run r20 stopped here after 50 minutes on a lead of
  # 28.3 ps, which the extracted wires can still move by several picoseconds.
  if {$lead_found < 30.0 || $lead_found > 100.0} {
    utl::warn FLW 913 "The clock lead of [$inst getName] is [format %.1f $lead_found] ps, outside 30 to 100 ps."
  }
}

# Constraints again, with port budgets counted from the built tree
set ::clock_tree_built 1
source $::env(QRT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the placement estimate. The global route above keeps some
# overflow, and in run r20 it read -247.9 ps of setup on 4,599 endpoints,
# after which repair_timing stopped with EST-0104 (inconsistent parasitics
# state) in its incremental route. The global-route stage repairs on a full
# route with no overflow.
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
