# Output ports whose last logic gate sits far from the port
#
# On r29's route, port feed_ready missed setup by 25.0 ps at SS: the
# synchronised core reset ran 210 um east from the south-west corner to the
# feed buffer's gate (feed_ready_flop and not reset), and the gate's output ran
# 216 um back west to the port. A copy of such a gate beside the port, with
# each input taken from the buffered copy of its net that is driven nearest
# the port, drives the port's own buffer; the first gate keeps its other loads.
# Inputs that come from far away get repeaters of the port buffer's type: the
# repair's slew fixes on a trial of r29 strung eleven small buffers along the
# 240 um from feed_ready_flop and lost 126 ps on the way.
# The copy has the gate's function and inputs, so the netlist's logic is
# unchanged, and the buffers that only served the port go.

proc ::port_gate_buffer {master} {
  return [regexp {^BUF[A-Za-z0-9]*_ASAP7_75t_(L|R|SL)$} [$master getName]]
}

proc ::port_gate_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc ::port_gate_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  utl::error FLW 941 "[$inst getName] has no signal input."
}

proc ::port_gate_distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Copies the last gate of each named output port whose gate is over limit_um
# from the port, with repeaters every spacing_um on the copy's inputs. Returns
# the names of the nets that changed.
proc ::port_gate_copies {block ports limit_um spacing_um prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set edited {}
  set copies 0
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 942 "Port $name is not in the database."
    }
    if {[$bterm getIoType] ne "OUTPUT"} continue
    lassign [$bterm getFirstPinLocation] found px py

    # Buffers from the port back to its last logic gate
    set chain {}
    set driver [port_gate_driver [$bterm getNet]]
    while {$driver ne "" && [port_gate_buffer [[$driver getInst] getMaster]]} {
      lappend chain [$driver getInst]
      set driver [port_gate_driver [[port_gate_input [$driver getInst]] getNet]]
    }
    if {$driver eq "" || ![llength $chain]} {
      puts "ECO: port $name has no buffered logic gate, not copied"
      continue
    }
    set gate [$driver getInst]
    if {[flop_master [$gate getMaster]]} {
      puts "ECO: port $name is driven by flop [$gate getName], not copied"
      continue
    }
    set far [expr {[port_gate_distance $gate $px $py] / double($dbu)}]
    if {$far <= $limit_um} {
      puts [format "ECO: port %s: gate %s is %.1f um from the port, not copied" $name [$gate getName] $far]
      continue
    }

    # The copy goes beside the buffer that drives the port
    set port_buffer [lindex $chain 0]
    lassign [$port_buffer getLocation] bx by
    set copy_name ${prefix}_port_gate_$copies
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    $copy setLocation $bx $by
    $copy setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      # Each buffer on the way up carries the same value, so the copy
      # takes the net whose driver is nearest
      set best [$iterm getNet]
      set best_distance 1e30
      set net $best
      for {set depth 0} {$depth < 32} {incr depth} {
        set source [port_gate_driver $net]
        if {$source eq ""} break
        set distance [port_gate_distance [$source getInst] $bx $by]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
        if {![port_gate_buffer [[$source getInst] getMaster]]} break
        set net [[port_gate_input [$source getInst]] getNet]
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $best
      lappend edited [$best getName]
      puts [format "ECO: port %s: copy of %s takes %s from net %s" $name [$gate getName] \
        [[$iterm getMTerm] getName] [$best getName]]
    }
    # An input from far away gets repeaters of the port buffer's type: the
    # first beside its driver, which then drives a short wire (a repeater a
    # quarter of the way along left feed_ready_flop at a 161 ps slew on the
    # trial), then one per spacing_um
    set repeater [[$port_buffer getMaster] getName]
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin_name [[$iterm getMTerm] getName]
      set source [port_gate_driver [$iterm getNet]]
      if {$source eq ""} continue
      lassign [$source getAvgXY] found sx sy
      set length [expr {(abs($sx - $bx) + abs($sy - $by)) / double($dbu)}]
      set hops [expr {int(ceil($length / $spacing_um))}]
      if {$hops < 2} {
        puts [format "ECO: port %s: input %s of the copy comes %.1f um, no repeater" $name $pin_name $length]
        continue
      }
      for {set hop 0} {$hop < $hops} {incr hop} {
        set part [expr {double($hop) / $hops}]
        set x [expr {($sx + $part * ($bx - $sx)) / double($dbu)}]
        set y [expr {($sy + $part * ($by - $sy)) / double($dbu)}]
        # With one load pin, insert_buffer takes the buffer's name but names
        # the net itself (and crashes without a buffer name)
        set repeater_name ${copy_name}_${pin_name}_repeater_$hop
        insert_buffer -buffer_cell $repeater -load_pins [list $copy_name/$pin_name] -location [list $x $y] \
          -buffer_name $repeater_name
        lappend edited [[[$copy findITerm $pin_name] getNet] getName]
      }
      puts [format "ECO: port %s: input %s of the copy comes %.1f um through %d %s" $name $pin_name \
        $length $hops $repeater]
    }

    set copy_net [odb::dbNet_create $block ${prefix}_port_gate_net_$copies]
    [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
    lappend edited [$copy_net getName]

    set buffer_input [port_gate_input $port_buffer]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $copy_net

    # Buffers left without a load go
    set removed 0
    set net $old_net
    while {[llength [lmap t [$net getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }]] == 0 \
        && [llength [$net getBTerms]] == 0} {
      set source [port_gate_driver $net]
      if {$source eq ""} break
      if {[$source getInst] eq $gate} {
        # The gate served only the port: the copy takes its place
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} { lappend edited [[$iterm getNet] getName] }
        }
        odb::dbInst_destroy $gate
        odb::dbNet_destroy $net
        set net ""
        break
      }
      set inst [$source getInst]
      set up [[port_gate_input $inst] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $up
    }
    if {$net ne ""} { lappend edited [$net getName] }
    puts [format "ECO: port %s: gate %s is %.1f um from the port; %s beside the port drives %s, %d buffers removed" \
      $name [$gate getName] $far $copy_name [$port_buffer getName] $removed]
    incr copies
  }
  return [lsort -unique $edited]
}
