# Deliberate test bug: moves one clk_core flop's clock pin, in place, from the
# tree to the clock port's net

set database build/flow/base/results/asap7/qrt/base/6_final.odb
if {[info exists ::env(FAULT_ODB)]} {
  set database $::env(FAULT_ODB)
}
read_db $database
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]

# A flop that clk_core reaches through the tree, walked back from its clock pin
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

set moved ""
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  if {$net eq "NULL" || $net eq $root || [clock_port $net] ne "clk_core"} continue
  $pin disconnect
  $pin connect $root
  set moved [$inst getName]
  break
}
if {$moved eq ""} {
  error "no clk_core flop found"
}
puts "Moved $moved/CLK to [$root getName]"
write_db $database
