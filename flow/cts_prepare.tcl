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

# Clock gates
# Each gate's clock input leaves clk_core. Left on it, the builder puts the
# gates on a shallow tree of their own and pads the ungated tree with delay
# buffers to match, and that balance holds only for the wire estimate it was
# made with (run r12's gated groups came out 66 ps apart once routed). The
# builder now makes one tree for the ungated flops and one below each gate,
# and cts_repair.tcl hangs each gate on the ungated tree where its flops meet
# the ungated mean. The builder places each gate beside the root buffer of
# its own tree, wherever the gate stood before.
set block [ord::get_db_block]
set ::clock_gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [net_source $clock_net] ne {port clk_core}} continue
  [$inst findITerm CLK] disconnect
  lappend ::clock_gates $inst
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
puts "Disconnected [llength $::clock_gates] clk_core clock gate inputs before the tree"

# The gated nets no longer reach clk_core, so the builder is given every net
# by name, the clk_reg net too. Left off the list, clk_reg got no tree, and
# its port drove the 60 register-port flops over one net at 202 ps of slew
# (run r23). A second clock_tree_synthesis in one session stops on CTS-0065,
# so this replaces the flow's arguments rather than building the gated trees
# here.
set register_clock_net [[$block findBTerm clk_reg] getNet]
if {$register_clock_net eq "NULL"} {
  utl::error FLW 916 "The clk_reg port drives no net."
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [concat clk_core $gated_nets [$register_clock_net getName]] " "]]
