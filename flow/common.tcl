# Queries shared by the floorplan, scan and placement hooks

proc ::flop_master {master} {
  return [regexp {^(DFFHQN|SDFH)x[0-9]_ASAP7_75t_(L|R|SL)$} [$master getName]]
}

proc ::pass_through_master {master} {
  return [regexp {^(BUF|INV|HB|CKINV)[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$} [$master getName]]
}

# The port or cell output that drives a net, looking through buffers and
# inverters: {port NAME}, {pin INSTANCE PIN} or {}.
proc ::net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {![pass_through_master [$inst getMaster]]} {
      return [list pin $inst [[$driver getMTerm] getName]]
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet]; break }
    }
    if {$net eq ""} { return {} }
  }
  return {}
}

# Clock port that reaches an instance's CLK pin, through buffers and clock gates
proc ::clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set source [net_source $net]
    if {[lindex $source 0] eq "port"} { return [lindex $source 1] }
    if {[lindex $source 0] ne "pin"} { return "" }
    set gate [lindex $source 1]
    if {![string match ICG* [[$gate getMaster] getName]]} { return "" }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

proc ::flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[flop_master [$inst getMaster]]} { lappend found $inst }
  }
  return $found
}

# Both stages of the two reset synchronisers: a first stage takes a reset port
# through buffers or inverters, a second stage takes a first stage.
proc ::reset_synchroniser_flops {} {
  set first {}
  set second {}
  foreach inst [flops] {
    set source [net_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in {rst_core_n rst_reg_n}} {
      lappend first $inst
    }
  }
  foreach inst [flops] {
    set source [net_source [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "pin" && [lindex $source 1] in $first} {
      lappend second $inst
    }
  }
  return [concat $first $second]
}

# Flops that capture data launched in the other clock domain: the first stage
# of every synchroniser and every held-data register. The cones are walked
# from the clk_reg side, which is the small one.
proc ::crossing_capture_flops {domains} {
  set captures {}
  foreach inst [dict keys [dict filter $domains value clk_reg]] {
    foreach reader [cone_flops [[$inst findITerm QN] getNet] forward] {
      if {[dict exists $domains $reader] && [dict get $domains $reader] ne "clk_reg"} {
        dict set captures $reader 1
      }
    }
    foreach launcher [cone_flops [[$inst findITerm D] getNet] backward] {
      if {[dict exists $domains $launcher] && [dict get $domains $launcher] ne "clk_reg"} {
        dict set captures $inst 1
      }
    }
  }
  return [dict keys $captures]
}

# Flops at the end of a combinational cone, walked forward to D pins or
# backward to flop outputs; macros and clock gates end the walk.
proc ::cone_flops {net direction} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net eq "" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {$direction eq "forward" && ![$iterm isInputSignal]} continue
      if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
      if {[flop_master $master]} {
        if {$direction eq "backward" || [[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
        continue
      }
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      foreach other [$inst getITerms] {
        if {$direction eq "forward" && [$other isOutputSignal]} { lappend queue [$other getNet] }
        if {$direction eq "backward" && [$other isInputSignal]} { lappend queue [$other getNet] }
      }
    }
  }
  return $found
}

proc ::macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  set named [lmap inst $found { list [$inst getName] $inst }]
  return [lmap pair [lsort -dictionary -index 0 $named] { lindex $pair 1 }]
}

# Every macro lies inside the core on the macro grid and overlaps no other
proc ::check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend faults "$name is not placed"; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % round(0.054 * $dbu) || [$box yMin] % round(2.16 * $dbu)} {
      lappend faults "$name is off the macro grid at ([expr {double([$box xMin]) / $dbu}], [expr {double([$box yMin]) / $dbu}])"
    }
    foreach other $macros {
      if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
          [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  foreach fault $faults { puts "Illegal macro: $fault" }
  if {[llength $faults]} {
    utl::error FLW 903 "[llength $faults] illegal macro placements."
  }
  puts "Macros: [llength $macros] placed legally"
}
