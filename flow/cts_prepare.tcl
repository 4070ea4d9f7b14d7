# Clock tree preparation

source $::env(QRT_FLOW)/common.tcl

# The platform's clock wire estimate (51 ohm/um) is for thin layers, while the
# tree routes on M5 and above.
set_wire_rc -clock -layer M5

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
