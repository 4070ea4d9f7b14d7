# Clock insertion, skew at registers and SRAM clock lead at one corner

source [file join [file dirname [info script]] common.tcl]

# Skew at the flops of each clock, and insertion delay at SS (Spikenard-QRT
# Specification, section Clock trees)
set skew_limit 80.0
set insertion_limit 450.0

# SRAM clock lead over the mean flop arrival at SS (same section)
set lead_min 30.0
set lead_max 100.0

set clocks {clk_core clk_reg}
set sram_clock clk_core

# Active clock edge of a register or macro clock pin, from its clock-to-output arcs
proc active_edge {pin} {
  set edge ""
  set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$arcs has_next]} {
    set arc [$arcs next]
    if {[$arc role] eq "Reg Clk to Q"} {
      set edge [[lindex [$arc timing_arcs] 0] from_edge_name]
    }
  }
  $arcs finish
  return $edge
}

# Propagated arrival of each clock at a pin in ps, midway between early and
# late as the port budgets count it: {clock ps ...}
proc clock_arrivals {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]
      if {$side eq "min"} {
        dict lappend early $clock $time
      } else {
        dict lappend late $clock $time
      }
    }
    $paths finish
  }
  set found {}
  dict for {clock times} $late {
    if {![dict exists $early $clock]} continue
    set low [tcl::mathfunc::min {*}[dict get $early $clock]]
    set high [tcl::mathfunc::max {*}$times]
    dict set found $clock [expr {($low + $high) / 2.0}]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

run_check clock {
  set database [metrics_env METRICS_ODB]
  set corner [metrics_env METRICS_CORNER]
  if {$corner ni {slow fast}} {
    error "METRICS_CORNER is $corner, not slow or fast"
  }
  load_design $corner $database
  set block [ord::get_db_block]

  # Parasitics
  set spef [file rootname $database].spef
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {[file isfile $spef]} {
    read_spef $spef
    set parasitics "read [file tail $spef]"
  } elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set parasitics "extracted"
  } else {
    # Unrouted stages get the flow's own estimate
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # Constraints
  set ::clock_tree_built 1
  if {[catch {source flow/constraints/func.sdc} message]} {
    puts "clock: func.sdc did not load ($message), clocks created here"
    create_clock -name clk_core -period 1111 [get_ports clk_core]
    create_clock -name clk_reg -period 10000 [get_ports clk_reg]
    set constraints "own clocks"
  } else {
    set constraints "func.sdc"
  }
  set_propagated_clock [all_clocks]
  foreach clock $clocks {
    if {[sta::find_clock $clock] eq "NULL"} {
      error "clock $clock is not defined"
    }
  }
  report_worst_slack -max
  report_worst_slack -min

  # Register arrivals, flops only
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set edge [active_edge $pin]
    if {$edge eq ""} {
      error "[get_full_name $pin] has no clock-to-output arc"
    }
    set found [clock_arrivals $pin $edge]
    if {![dict size $found]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock time} $found {
      dict lappend arrivals $clock $time
    }
  }

  set misses {}
  set summary {}
  if {[llength $unclocked]} {
    lappend misses "[llength $unclocked] registers get no propagated clock, such as [lindex $unclocked 0]"
  }
  foreach clock $clocks {
    if {![dict exists $arrivals $clock]} {
      error "no register gets a propagated $clock"
    }
    set times [dict get $arrivals $clock]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    dict set register_mean $clock [mean $times]
    puts [format "clock %s %s: %d registers, insertion mean %.1f min %.1f max %.1f ps, skew %.1f ps" \
      $corner $clock [llength $times] [mean $times] $low $high $skew]
    if {$skew > $skew_limit} {
      lappend misses [format "%s skew %.1f ps over %.0f" $clock $skew $skew_limit]
    }
    if {$corner eq "slow" && $high > $insertion_limit} {
      lappend misses [format "%s insertion %.1f ps over %.0f" $clock $high $insertion_limit]
    }
    lappend summary [format "%s skew %.1f insertion %.1f..%.1f" $clock $skew $low $high]
  }

  # SRAM clock lead against the mean register arrival
  set leads {}
  foreach inst $macros {
    set name [$inst getName]
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend misses "$name/clk is not connected"
      continue
    }
    set pin [get_pins $name/clk]
    set edge [active_edge $pin]
    if {$edge eq ""} {
      error "$name/clk has no clock-to-output arc"
    }
    set found [clock_arrivals $pin $edge]
    if {![dict exists $found $sram_clock]} {
      lappend misses "$name/clk gets no propagated $sram_clock"
      continue
    }
    set lead [expr {[dict get $register_mean $sram_clock] - [dict get $found $sram_clock]}]
    lappend leads $lead
    puts [format "clock %s %s/clk: arrival %.1f ps, lead %.1f ps" $corner $name [dict get $found $sram_clock] $lead]
    if {$corner eq "slow" && ($lead < $lead_min || $lead > $lead_max)} {
      lappend misses [format "%s/clk lead %.1f ps outside %.0f..%.0f" $name $lead $lead_min $lead_max]
    }
  }
  if {![llength $macros]} {
    error "no SRAM in $database"
  }
  if {[llength $leads]} {
    lappend summary [format "SRAM lead %.1f..%.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }

  foreach miss $misses {
    puts "clock $corner miss: $miss"
  }
  set limits [format "limits: skew %.0f, insertion %.0f at SS, SRAM lead %.0f..%.0f at SS" \
    $skew_limit $insertion_limit $lead_min $lead_max]
  set count [expr {[llength $misses] ? "[llength $misses] misses; " : ""}]
  verdict [expr {![llength $misses]}] \
    "$corner [file tail $database]: $count[join $summary {; }] ps ($limits; $parasitics; $constraints)"
}
