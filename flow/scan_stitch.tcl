# Scan chains, stitched by location after global placement. Chains 0 to 14
# hold the clk_core flops and chain 15 the clk_reg flops, balanced within each
# clock. A chain runs up one half of its slice of the die and down the other,
# so both of its ends are near the south edge.

source $::env(QRT_FLOW)/common.tcl

set block [ord::get_db_block]
set domains [dict create]
foreach inst [flops] { dict set domains $inst [clock_domain $inst] }
set captures [crossing_capture_flops $domains]

set groups [dict create clk_core {} clk_reg {}]
foreach inst [flops] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [dict get $domains $inst]
  if {![dict exists $groups $domain]} {
    utl::error FLW 906 "Scan flop [$inst getName] is clocked by no known clock ($domain)."
  }
  dict lappend groups $domain $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split flops into equal slices by x, each ordered up its west half and down its east half
proc order_chains {insts count} {
  set placed [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[centre $inst] }]]
  set chains {}
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set slice [lrange $placed $first $last]
    set half [expr {[llength $slice] / 2}]
    set up [lsort -integer -index 2 [lrange $slice 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $slice $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
  }
  return $chains
}

# A chain must not end on a flop that captures from the other clock, since
# scan_out would then carry a synchroniser's first stage.
proc safe_end {chain captures} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $chain $index] ni $captures} break
  }
  if {$index < 0} { utl::error FLW 907 "A scan chain holds only crossing flops." }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

set core_chains [order_chains [dict get $groups clk_core] 15]
set reg_chains [order_chains [dict get $groups clk_reg] 1]

set index 0
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach chain [concat $core_chains $reg_chains] {
  set chain [safe_end $chain $captures]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low in the RTL; its tie cell or buffer goes.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[$iterm isOutputSignal]} {
        set loads 0
        foreach other [$driver getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { incr loads }
        }
        if {!$loads} {
          foreach other [$driver getITerms] { $other disconnect }
          odb::dbInst_destroy $driver
        }
      }
    }
    $scan_out disconnect
    odb::dbNet_destroy $old
  }
  $scan_out connect $net

  set domain [dict get $domains [lindex $chain 0]]
  puts $record "$index $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
  puts "Scan chain $index: $domain, [llength $chain] flops"
  incr index
}
close $record
