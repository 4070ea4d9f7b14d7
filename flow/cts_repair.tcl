# SRAM clock taps, constraints after the tree, and timing repair

source $::env(QRT_FLOW)/common.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival_of {iterm} {
  set pin [get_pins -quiet [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  if {$pin eq ""} { return "" }
  return [get_property $pin arrival_max_rise]
}

# Mean clk_core arrival at the flops, at the slow corner
set total 0.0
set count 0
foreach inst [flops] {
  if {[clock_domain $inst] ne "clk_core"} continue
  set arrival [arrival_of [$inst findITerm CLK]]
  if {$arrival eq "" || $arrival > 1e10} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  utl::error FLW 911 "No clk_core flop has a clock arrival after the tree."
}
set flop_arrival [expr {$total / $count}]
puts [format "Mean clk_core arrival at %d flops: %.1f ps" $count $flop_arrival]

# Tap candidates: every net of the ungated clk_core tree, that is, the port
# net and each net that a clock buffer on it drives, without clock gates.
set candidates {}
set queue [list [$block findNet clk_core]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend candidates $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
    }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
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

# Each SRAM clock pin gets its own buffer beside the pin, fed from the tree net
# whose arrival best gives the lead ahead of the flops. The lead gives SRAM
# inputs their hold margin without delay cells, and the SRAM outputs gain the
# same time. A tap wired straight to the 25 fF pin from a distant leaf net
# arrived over 100 ps late, so the buffer drives the pin and the long wire sees
# only its input. A second buffer at the tapped net drives that wire. Hung on
# the tree net itself, the wire slowed every flop below the tap, which doubled
# the skew at the flops in run r06.
set lead $::env(SRAM_CLOCK_LEAD)
set window 10.0
set reach 150.0
set target [expr {$flop_arrival - $lead}]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set tap_width [$tap_master getWidth]
set taps {}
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
  set tap_net [odb::dbNet_create $block ${name}_clock_tap]
  $tap_net setSigType CLOCK
  [$buffer findITerm Y] connect $tap_net
  $iterm connect $tap_net

  # Branch buffer, placed at the tapped net
  set branch [odb::dbInst_create $block $tap_master ${name}_clock_branch]
  $branch setPlacementStatus PLACED
  set branch_net [odb::dbNet_create $block ${name}_clock_branch_net]
  $branch_net setSigType CLOCK
  [$branch findITerm Y] connect $branch_net
  [$buffer findITerm A] connect $branch_net

  # Predicted arrival: the driver's, both buffers and the wire between them
  set options {}
  foreach net $candidates {
    lassign [nearest_pin $net $buffer_x $y] distance pin_x pin_y
    set distance [expr {double($distance) / $dbu}]
    if {$distance > $reach} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set arrival [arrival_of $driver]
    if {$arrival eq ""} continue
    lappend options [list [expr {$arrival + 50.0 + 0.3 * $distance}] $net $pin_x $pin_y]
  }
  if {![llength $options]} {
    utl::error FLW 912 "No clock tree net within $reach um of [$inst getName]/clk."
  }
  dict set taps $inst [dict create buffer $branch options $options correction 0.0 net "" error 1e9 best ""]
}

# All taps are chosen together, and the parasitics estimated once a round.
# Each SRAM's prediction is corrected by the mean error of its own trials, and
# no net is tried twice.
for {set round 0} {$round < 8} {incr round} {
  set open 0
  dict for {inst tap} $taps {
    if {[dict get $tap error] <= $window} continue
    set input [[dict get $tap buffer] findITerm A]
    set tried [expr {[dict exists $tap tried] ? [dict get $tap tried] : {}}]
    set correction 0.0
    foreach trial $tried {
      set correction [expr {$correction + [lindex $trial 1] / double([llength $tried])}]
    }
    set tried_nets [lmap trial $tried { lindex $trial 0 }]
    set ranked [lsort -real -index 0 [lmap option [dict get $tap options] {
      if {[lindex $option 1] in $tried_nets} continue
      list [expr {abs([lindex $option 0] + $correction - $target)}] {*}$option
    }]]
    if {![llength $ranked]} continue
    incr open
    lassign [lindex $ranked 0] score predicted net pin_x pin_y
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    [dict get $tap buffer] setLocation $pin_x $pin_y
    dict set taps $inst net $net
    dict set taps $inst location [list $pin_x $pin_y]
    dict set taps $inst predicted $predicted
  }
  if {!$open} break
  estimate_parasitics -placement
  dict for {inst tap} $taps {
    set arrival [arrival_of [$inst findITerm clk]]
    set net [dict get $tap net]
    set error [expr {abs($arrival - $target)}]
    set tried [expr {[dict exists $tap tried] ? [dict get $tap tried] : {}}]
    if {$net ni [lmap trial $tried { lindex $trial 0 }]} {
      lappend tried [list $net [expr {$arrival - [dict get $tap predicted]}]]
      dict set taps $inst tried $tried
    }
    if {$error < [dict get $tap error] || $net eq [dict get $tap best]} {
      dict set taps $inst error $error
      dict set taps $inst best $net
      dict set taps $inst best_location [dict get $tap location]
    }
  }
}

# Keep each SRAM's best tap
set changed 0
dict for {inst tap} $taps {
  set input [[dict get $tap buffer] findITerm A]
  if {[$input getNet] ne [dict get $tap best]} {
    $input disconnect
    $input connect [dict get $tap best]
    [dict get $tap buffer] setLocation {*}[dict get $tap best_location]
    set changed 1
  }
}
if {$changed} { estimate_parasitics -placement }
dict for {inst tap} $taps {
  set arrival [arrival_of [$inst findITerm clk]]
  puts [format "%s/clk from %s: %.1f ps, %.1f ps ahead of the flops" \
    [$inst getName] [[dict get $tap best] getName] $arrival [expr {$flop_arrival - $arrival}]]
  set lead_found [expr {$flop_arrival - $arrival}]
  if {$lead_found < 30.0 || $lead_found > 100.0} {
    utl::error FLW 913 "The clock lead of [$inst getName] is [format %.1f $lead_found] ps, outside 30 to 100 ps."
  }
}

# Constraints again, with port budgets counted from the built tree
set ::clock_tree_built 1
source $::env(QRT_SDC)
set_propagated_clock [all_clocks]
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
