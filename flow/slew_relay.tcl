# Relay buffers for pins over a slew

# Data pins still over the slew limit after repair_design
# repair_design buffers a net by its own Steiner estimate of the wire, so a
# wire that routed long stays over the limit on the extracted parasitics
# (place27415/A at 244.1 ps on run r23, 88 um of wire behind a BUFx12f, and
# place26755/A at 202.8 ps in the B0 trial r21). The pins over the limit on
# one net share one buffer halfway between the driver and their centre.
# Clock nets, port nets and dont_touch nets are left alone. Returns the names
# of the nets on both sides of each new buffer, for a new estimate.
proc relay_slew_violators {block master prefix} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]

  set late_pins [dict create]
  foreach line [split $text "\n"] {
    if {![string match "*VIOLATED*" $line]} continue
    set pin_name [lindex $line 0]
    set slash [string last / $pin_name]
    if {$slash < 0} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
      utl::error FLW 960 "Slew violator $pin_name is not in the database."
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
    if {[llength [$net getBTerms]]} continue
    dict lappend late_pins [$net getName] $iterm
  }

  set edited [relay_pins $block $late_pins $master $prefix]
  puts "Relay: [expr {[llength $edited] / 2}] buffers on data nets over the slew limit"
  return $edited
}

# Each group of pins (a list of net name and iterms, a net can come more than
# once) shares one buffer halfway between the net's driver and the group's
# centre. An empty master takes the driver's. Returns the names of the nets on
# both sides of each new buffer.
proc relay_pins {block groups master prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set edited {}
  set count 0
  foreach {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
      utl::warn FLW 962 "Net $net_name has [llength $iterms] pins to relay and no cell driving it; left as it is."
      continue
    }
    set buffer_master $master
    if {$buffer_master eq ""} {
      set buffer_master [[[$driver getInst] getMaster] getName]
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set iterms [lsort -unique $iterms]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found load_x load_y
      set sum_x [expr {$sum_x + $load_x}]
      set sum_y [expr {$sum_y + $load_y}]
    }
    set pins [llength $iterms]
    set x [expr {($driver_x + $sum_x / $pins) / 2 / double($dbu)}]
    set y [expr {($driver_y + $sum_y / $pins) / 2 / double($dbu)}]
    set name ${prefix}_$count
    insert_buffer -buffer_cell $buffer_master -net $net_name \
      -load_pins [lmap iterm $iterms { set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    set relay_net [[lindex $iterms 0] getNet]
    if {[$relay_net getName] eq $net_name} {
      utl::error FLW 961 "No relay buffer in front of the pins of $net_name."
    }
    puts [format "Relay: %d pins of %s get %s at %.3f %.3f" $pins $net_name $buffer_master $x $y]
    lappend edited $net_name [$relay_net getName]
    incr count
  }
  return $edited
}

# Flop clock pins over a slew (ps) at the slowest corner, grouped by clock
# net and by place. A group holds the pins within span (um) of its first pin,
# because one relay for pins at both ends of a long leaf helps neither end.
proc late_clock_pins {limit span} {
  set late_pins [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max] <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![flop_master [[$iterm getInst] getMaster]]} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "CLOCK"} continue
    dict lappend late_pins [$net getName] $iterm
  }

  set reach [expr {$span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups {}
  dict for {net_name iterms} $late_pins {
    while {[llength $iterms]} {
      lassign [[lindex $iterms 0] getAvgXY] found seed_x seed_y
      set near {}
      set far {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lappend near $iterm
        } else {
          lappend far $iterm
        }
      }
      lappend groups $net_name $near
      set iterms $far
    }
  }
  return $groups
}
