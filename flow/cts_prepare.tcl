# Clock tree preparation

source $::env(QRT_FLOW)/common.tcl

# The tree is built with the platform's clock wire estimate (51 ohm/um,
# 0.145 fF/um). The global router takes clock nets over M2 to M7 at about twice
# their Steiner length, and a tree built for M5 wires (19 ohm/um) put engine
# clock gates up to 160 ps apart once routed (run r09).

# SRAM clock pins leave the clock nets before the tree is built. The tree
# builder would otherwise give them a macro tree of their own, clocked well
# apart from the flops. They are hung on early taps of the register tree after
# it is built.
set ::sram_clock_pins {}
foreach master {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  foreach inst [macros_of $master] {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 910 "[$inst getName]/clk is not connected."
    }
    lappend ::sram_clock_pins [list $inst [$net getName]]
    $iterm disconnect
  }
}
puts "Disconnected [llength $::sram_clock_pins] SRAM clock pins before the tree"
