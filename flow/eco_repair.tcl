# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(QRT_FLOW)/slew_relay.tcl
source $::env(QRT_FLOW)/port_gate.tcl
source $::env(QRT_FLOW)/common.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
set_propagated_clock [all_clocks]

# load_design leaves the dont-use list out, and without it the r12 and r17
# repairs took HB4xp67 hold buffers and SLVT scan flops.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
# Written from the same database by flow/eco_extract.tcl
set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)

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
read_extracted $spef
report_state "routed database, extracted"

# The second round runs only where the first left a miss on the extracted
# wires. Without one it writes no database, and the stage keeps the first
# round's route.
set round $::env(ECO_ROUND)
if {$round > 1 && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 \
    && [sta::max_slew_violation_count] == 0} {
  puts "ECO round $round: no miss on the extracted wires, nothing to repair"
  exit
}
set prefix [expr {$round > 1 ? "eco${round}" : "eco"}]

lassign [snapshot $block] instances_before nets_before

# Edits and repairs on extracted wires. The incremental global route gives
# guides to every net that an edit changes or adds.
global_route -start_incremental

# Clock pins over the slew limit
# Repair leaves clock nets alone, so a clock pin at the end of a long leaf wire
# gets a buffer of the tree's own type halfway along that wire. Timing repair
# below then works from the new arrival.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

set clock_buffers 0
set clock_leaf_nets {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Nets that an edit changes are estimated from placement, since the loaded
# database holds no global route in memory (EST-0005). The extraction then
# replaces that estimate on every other net, and the named nets are
# estimated again over it.
proc estimate_edited {spef names} {
  estimate_parasitics -placement
  read_extracted $spef
  foreach name $names {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# A clock port over the limit drives the long wire to its tree's root
# (clk_reg at 202.1 ps on run r23's route). A buffer of the tree's type
# beside the pin takes that wire.
foreach pin_name [slew_violators] {
  if {[string first / $pin_name] >= 0} continue
  set bterm [$block findBTerm $pin_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "Slew violator $pin_name is not in the database."
  }
  if {$pin_name ni $clock_ports} continue
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found x y
  set dbu [$block getDbUnitsPerMicron]
  set loads [lmap term [$net getITerms] { expr {[$term isInputSignal] ? "[[$term getInst] getName]/[[$term getMTerm] getName]" : [continue]} }]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  insert_buffer -buffer_cell [$master getName] -net [$net getName] -load_pins $loads \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${prefix}_clock_port_$clock_buffers -net_name ${prefix}_clock_port_net_$clock_buffers
  puts "ECO: clock port $pin_name gets [$master getName] beside its pin"
  # insert_buffer keeps its own names here, so the buffer is the port net's
  # only load
  set loads [lmap term [[$bterm getNet] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
  if {[llength $loads] != 1} {
    utl::error FLW 934 "Clock port $pin_name has [llength $loads] loads after its buffer, not 1."
  }
  set buffer [[lindex $loads 0] getInst]
  lappend clock_leaf_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
  incr clock_buffers
}

# The clock pins are read again once the ports have their buffers, and the
# pins over the limit on one net share one buffer halfway between the driver
# and their centre. Taken one pin at a time, run r23 gave 60 register-port
# flops a buffer each, and two of them missed hold by 25.9 ps at FF on the
# scan path between them.
if {$clock_buffers} { estimate_edited $spef $clock_leaf_nets }
set late_pins {}
foreach pin_name [slew_violators] {
  set slash [string last / $pin_name]
  if {$slash < 0} continue
  set inst_name [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 931 "Slew violator $pin_name is not in the database."
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  dict lappend late_pins [$net getName] $iterm
}

# Flop clock pins over the sign-off's clock-pin slew join their net's group
# too. On r28 the clock check held 17 command-register pins to 60 ps at TT,
# up to 110.4 ps there and 117.0 ps at SS, all well under the 200 ps limit.
set groups [late_clock_pins $::env(ECO_CLOCK_PIN_SLEW) $::env(CLOCK_RELAY_SPAN)]
set grouped [concat {*}[lmap {net_name iterms} $groups { set iterms }]]
dict for {net_name iterms} $late_pins {
  set rest [lmap iterm $iterms { expr {$iterm in $grouped ? [continue] : $iterm} }]
  if {[llength $rest]} { lappend groups $net_name $rest }
}
set relayed [relay_pins $block $groups "" ${prefix}_clock_leaf]
lappend clock_leaf_nets {*}$relayed
incr clock_buffers [expr {[llength $relayed] / 2}]

# Both halves of a split clock leaf are estimated again. The SPEF still holds
# the whole old wire of the leaf, so its other loads would keep their old late
# arrival, while the route draws the net again (31 ps at engine 5's clock gate
# on run r17, all of it hold slack that the repair counted on).
estimate_edited $spef $clock_leaf_nets

# Clock gate groups that arrive early
# The tree stage taps each gate where its flops meet the ungated mean on its
# own global route, and a tap can miss: engine 3's group came out 30.7 ps
# early on r26, most of the skew that was left. On the extracted wires a gate
# whose flops arrive on average more than GATE_EARLY_LIMIT before the ungated
# flops gets a buffer of the tree's type in front of its clock pin, up to
# three, each measured again before the next.
proc gate_flop_pins {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[flop_master [$inst getMaster]]} {
        lappend pins [get_pins [string map {\\ ""} [$inst getName]]/CLK]
      } elseif {[pass_through_master [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
  }
  return $pins
}

proc mean_clock_arrival {pins} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e10} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 937 "No clock arrival at [llength $pins] flop clock pins."
  }
  return [expr {$total / $count}]
}

set ungated_pins {}
set gates {}
foreach inst [flops] {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  if {[net_source $net] eq {port clk_core}} {
    lappend ungated_pins [get_pins [string map {\\ ""} [$inst getName]]/CLK]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [clock_domain $inst] eq "clk_core"} {
    lappend gates $inst
  }
}
set gate_early_limit $::env(GATE_EARLY_LIMIT)
set clock_master [[[$block findInst clkbuf_0_clk_core] getMaster] getName]
for {set step 0} {$step < 3} {incr step} {
  set ungated_mean [mean_clock_arrival $ungated_pins]
  set delayed {}
  foreach gate $gates {
    set early [expr {$ungated_mean - [mean_clock_arrival [gate_flop_pins $gate]]}]
    if {$early <= $gate_early_limit} continue
    set clock_pin [$gate findITerm CLK]
    set net_name [[$clock_pin getNet] getName]
    lassign [$clock_pin getAvgXY] found x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_master -net $net_name \
      -load_pins [list "[$gate getName]/CLK"] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_gate_delay_$clock_buffers -net_name ${prefix}_gate_delay_net_$clock_buffers
    puts [format "ECO: clock gate %s flops %.1f ps before the ungated mean, a %s in front of its clock pin" \
      [$gate getName] $early $clock_master]
    lappend delayed $net_name [[$clock_pin getNet] getName]
    incr clock_buffers
  }
  if {![llength $delayed]} break
  lappend clock_leaf_nets {*}$delayed
  estimate_edited $spef $clock_leaf_nets
}

# Capture clocks of flops that miss setup
# A flop that misses setup by more than ECO_LATE_CAPTURE_MISS gets buffers of
# the tree's type in front of its clock pin, one at a time, where its output
# paths and its input hold have room. The delay stays within the latest
# clk_core flop arrival, so skew and insertion do not grow. On r27's route,
# u_dispatch.held_write missed by 61.8 ps behind 1,005 ps of logic from
# dispatch's state, with 430 ps to spare on its outputs and 108.7 ps of hold.
proc cell_pin {cell pin_name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $pin_name} { return $pin }
  }
  utl::error FLW 938 "[get_full_name $cell] has no pin $pin_name."
}

# Arrivals beyond one period, as at gated flops on an untimed tree, are no
# clock arrival and are skipped.
set period [get_property [get_clocks clk_core] period]
set latest_arrival 0.0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![flop_master [$inst getMaster]] || [clock_domain $inst] ne "clk_core"} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne "" && $arrival < $period && $arrival > $latest_arrival} {
    set latest_arrival $arrival
  }
}

# Launch clocks of flops that start misses, from round ECO_LAUNCH_ROUND on
# A flop that launches a path missing setup takes its clock from the input net
# of its leaf buffer, one level up its own tree and behind the same gate, so it
# launches earlier by that buffer's delay. The move stands only while the
# flop's input keeps the setup margin, its outputs the hold margin (scan
# paths included, since scan_en is free here), its arrival stays within the
# earliest clk_core flop and its clock pin within ECO_CLOCK_PIN_SLEW. On r31's
# final database engine 4's level-request flop launched every miss at the
# level table, down to -11.6 ps, from a clock of 413.2 ps against a mean of
# 353.8 ps, with 114.5 ps of setup at its input and 36.7 ps of hold on its
# outputs at FF.
if {$round >= $::env(ECO_LAUNCH_ROUND)} {
  set launch_starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 20 \
      -unique_paths_to_endpoint -slack_max 0] {
    lappend launch_starts [get_full_name [get_property $path startpoint]]
  }
  set earliest_arrival $period
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![flop_master [$inst getMaster]] || [clock_domain $inst] ne "clk_core"} continue
    set arrival [get_property $pin arrival_min_rise]
    if {$arrival ne "" && $arrival < $earliest_arrival} { set earliest_arrival $arrival }
  }

  set launch_flops {}
  foreach name [lsort -unique $launch_starts] {
    set cell [get_cells -of_objects [get_pins $name]]
    set inst [sta::sta_to_db_inst $cell]
    if {![flop_master [$inst getMaster]] || [clock_domain $inst] ne "clk_core"} continue
    dict set launch_flops [$inst getName] [list $inst $cell]
  }

  dict for {name entry} $launch_flops {
    lassign $entry inst cell
    set clock_iterm [$inst findITerm CLK]
    set leaf_net [$clock_iterm getNet]
    set driver [lindex [lmap term [$leaf_net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "ECO: $name launches a miss, its clock driver is no buffer, left"
      continue
    }
    set upper_net [[[$driver getInst] findITerm A] getNet]
    set clock_pin [cell_pin $cell CLK]
    set data_pin [cell_pin $cell D]
    set output_pin [cell_pin $cell QN]
    set start_arrival [get_property $clock_pin arrival_max_rise]
    set start_slack [get_property $output_pin slack_max]

    $clock_iterm disconnect
    $clock_iterm connect $upper_net
    est::estimate_parasitic_net [get_nets [$leaf_net getName]]
    est::estimate_parasitic_net [get_nets [$upper_net getName]]
    set arrival [get_property $clock_pin arrival_min_rise]
    set setup [get_property $data_pin slack_max]
    set hold [get_property $output_pin slack_min]
    set slew [get_property $clock_pin slew_max]
    set outcome [format "clock %.1f ps earlier, outputs %.1f ps, input setup %.1f ps, output hold %.1f ps, clock slew %.1f ps" \
      [expr {$start_arrival - [get_property $clock_pin arrival_max_rise]}] \
      [get_property $output_pin slack_max] $setup $hold $slew]
    if {$setup < $::env(ECO_SETUP_MARGIN) || $hold < $::env(ECO_HOLD_MARGIN) || $arrival < $earliest_arrival
        || $slew > $::env(ECO_CLOCK_PIN_SLEW)} {
      # The pin returns to its leaf
      $clock_iterm disconnect
      $clock_iterm connect $leaf_net
      est::estimate_parasitic_net [get_nets [$leaf_net getName]]
      est::estimate_parasitic_net [get_nets [$upper_net getName]]
      puts [format "ECO: %s launches %.1f ps; one level up would give %s, left on its leaf" $name $start_slack $outcome]
      continue
    }
    lappend clock_leaf_nets [$leaf_net getName] [$upper_net getName]
    puts [format "ECO: %s launches %.1f ps and takes its clock from %s: %s" $name $start_slack [$upper_net getName] $outcome]
  }

  # The pins were moved in the database, behind the estimator's back
  # (EST-0104 in the repair that follows), and a net whose pin returned
  # takes its extracted wire again.
  if {[dict size $launch_flops]} { estimate_edited $spef $clock_leaf_nets }
}

# Path ends are read out before any other timing query, which frees them
set late_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [expr {-$::env(ECO_LATE_CAPTURE_MISS)}]] {
  lappend late_ends [get_property $path endpoint] [get_property $path slack]
}
set capture_flops {}
foreach {pin slack} $late_ends {
  if {[get_property $pin lib_pin_name] ne "D"} continue
  set cell [get_cells -of_objects $pin]
  set inst [sta::sta_to_db_inst $cell]
  if {![flop_master [$inst getMaster]] || [clock_domain $inst] ne "clk_core"} continue
  dict set capture_flops [$inst getName] [list $inst $cell $pin $slack]
}

dict for {name entry} $capture_flops {
  lassign $entry inst cell data_pin slack
  set clock_pin [cell_pin $cell CLK]
  set start_arrival [get_property $clock_pin arrival_max_rise]
  set output_room [expr {[get_property [cell_pin $cell QN] slack_max] - $::env(ECO_SETUP_MARGIN)}]
  set hold_room [expr {[get_property $data_pin slack_min] - $::env(ECO_HOLD_MARGIN)}]
  set allowed [tcl::mathfunc::min [expr {$latest_arrival - $start_arrival}] $output_room $hold_room]
  set needed [expr {$::env(ECO_SETUP_MARGIN) - $slack}]
  puts [format "ECO: %s misses setup by %.1f ps, clock delay allowed %.1f ps (arrival %.1f of %.1f, outputs %.1f, hold %.1f)" \
    $name [expr {-$slack}] $allowed $start_arrival $latest_arrival $output_room $hold_room]

  # Each buffer's own delay is measured before the next, assumed 25 ps for the first
  set added 0.0
  set step 25.0
  set dbu [$block getDbUnitsPerMicron]
  for {set count 0} {$count < 8 && $added < $needed && $added + $step <= $allowed} {incr count} {
    set clock_iterm [$inst findITerm CLK]
    set leaf_net [[$clock_iterm getNet] getName]
    lassign [$clock_iterm getAvgXY] found x y
    insert_buffer -buffer_cell $clock_master -net $leaf_net -load_pins [list [get_full_name $clock_pin]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${prefix}_capture_delay_$clock_buffers -net_name ${prefix}_capture_delay_net_$clock_buffers
    incr clock_buffers
    set new_net [[$clock_iterm getNet] getName]
    lappend clock_leaf_nets $leaf_net $new_net
    est::estimate_parasitic_net [get_nets $leaf_net]
    est::estimate_parasitic_net [get_nets $new_net]
    set arrival [get_property $clock_pin arrival_max_rise]
    set step [expr {$arrival - $start_arrival - $added}]
    set added [expr {$arrival - $start_arrival}]
  }
  puts [format "ECO: %s gets %d %s in front of its clock pin, %.1f ps later" $name $count $clock_master $added]
}

# SRAM clocks, from the round ECO_SRAM_CLOCK_ROUND on
# A macro whose inputs still miss setup by more than ECO_LATE_CAPTURE_MISS
# after the earlier rounds gets buffers of the tree's type in front of its
# clock pin, one at a time. Its lead over the mean clk_core flop arrival at
# SS stays at least ECO_SRAM_LEAD_MIN (the Specification's 30 ps and a
# margin), its outputs keep the setup margin, and a buffer that takes an
# input's hold slack under the hold margin is taken out again. On r30's final
# database the level table's address inputs missed by up to 39.8 ps behind
# the engines' level-request arbitration, with the macro's clock 60.5 ps
# ahead of the flops, 380.7 ps of setup slack on its outputs and 31.4 ps of
# hold at FF on its inputs.
proc iterm_pin {iterm} {
  return [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# clock_domain of flow/common.tcl for a macro's clock pin, which is not CLK
proc macro_clock_domain {iterm} {
  set source [net_source [$iterm getNet]]
  if {[lindex $source 0] eq "port"} { return [lindex $source 1] }
  if {[lindex $source 0] eq "pin" && [string match ICG* [[[lindex $source 1] getMaster] getName]]} {
    return [clock_domain [lindex $source 1]]
  }
  return ""
}

proc macro_pin_slack {inst direction kind} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {$direction eq "output" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "clk"} continue
    set slack [get_property [iterm_pin $iterm] $kind]
    if {$slack ne "" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

if {$round >= $::env(ECO_SRAM_CLOCK_ROUND)} {
  set flop_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {![flop_master [$inst getMaster]] || [clock_domain $inst] ne "clk_core"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival < $period} { lappend flop_arrivals $arrival }
  }
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_iterm [$inst findITerm clk]
    if {$clock_iterm eq "NULL" || [macro_clock_domain $clock_iterm] ne "clk_core"} continue
    set input_slack [macro_pin_slack $inst input slack_max]
    if {$input_slack >= -$::env(ECO_LATE_CAPTURE_MISS)} continue
    set clock_pin [iterm_pin $clock_iterm]
    set start_arrival [get_property $clock_pin arrival_max_rise]
    set lead_room [expr {$flop_mean - $start_arrival - $::env(ECO_SRAM_LEAD_MIN)}]
    set output_room [expr {[macro_pin_slack $inst output slack_max] - $::env(ECO_SETUP_MARGIN)}]
    set allowed [tcl::mathfunc::min $lead_room $output_room]
    set needed [expr {$::env(ECO_SETUP_MARGIN) - $input_slack}]
    puts [format "ECO: macro %s inputs miss setup by %.1f ps, clock delay allowed %.1f ps (lead %.1f ps, outputs %.1f), hold %.1f ps" \
      [$inst getName] [expr {-$input_slack}] $allowed [expr {$flop_mean - $start_arrival}] $output_room \
      [macro_pin_slack $inst input slack_min]]
    set added 0.0
    set step 25.0
    for {set count 0} {$count < 4 && $added < $needed && $added + $step <= $allowed} {incr count} {
      set leaf_net [$clock_iterm getNet]
      lassign [$clock_iterm getAvgXY] found x y
      set buffer_name ${prefix}_macro_delay_$clock_buffers
      insert_buffer -buffer_cell $clock_master -net [$leaf_net getName] -load_pins [list [get_full_name $clock_pin]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer_name -net_name ${prefix}_macro_delay_net_$clock_buffers
      set new_net [$clock_iterm getNet]
      est::estimate_parasitic_net [get_nets [$leaf_net getName]]
      est::estimate_parasitic_net [get_nets [$new_net getName]]
      set hold [macro_pin_slack $inst input slack_min]
      if {$hold < $::env(ECO_HOLD_MARGIN)} {
        # The buffer goes again: the macro pin returns to its leaf
        set buffer [[lindex [lmap t [$new_net getITerms] { expr {[$t isOutputSignal] ? $t : [continue]} }] 0] getInst]
        $clock_iterm disconnect
        $clock_iterm connect $leaf_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $new_net
        est::estimate_parasitic_net [get_nets [$leaf_net getName]]
        puts [format "ECO: macro %s: a further buffer would leave %.1f ps of hold, taken out" [$inst getName] $hold]
        break
      }
      incr clock_buffers
      lappend clock_leaf_nets [$leaf_net getName] [$new_net getName]
      set arrival [get_property $clock_pin arrival_max_rise]
      set step [expr {$arrival - $start_arrival - $added}]
      set added [expr {$arrival - $start_arrival}]
    }
    puts [format "ECO: macro %s gets %d %s in front of its clock pin, %.1f ps later, inputs now %.1f ps, hold %.1f ps" \
      [$inst getName] $count $clock_master $added [macro_pin_slack $inst input slack_max] \
      [macro_pin_slack $inst input slack_min]]
  }
}

# Output ports that miss setup behind a far gate get a copy of the gate
# beside the port (flow/port_gate.tcl). Path ends are read out first.
set port_misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set end_name [get_full_name [get_property $path endpoint]]
  if {[string first / $end_name] < 0} { lappend port_misses $end_name }
}
set port_nets [port_gate_copies $block [lsort -unique $port_misses] $::env(ECO_PORT_GATE_DISTANCE) \
  $::env(ECO_PORT_REPEATER_SPACING) $prefix]
if {[llength $port_nets]} { estimate_edited $spef [concat $clock_leaf_nets $port_nets] }

report_state "before repair: extracted wires over the route estimate"

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10 -verbose
foreach name [relay_slew_violators $block BUFx4f_ASAP7_75t_L ${prefix}_slew_relay] {
  est::estimate_parasitic_net [get_nets $name]
}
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
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
