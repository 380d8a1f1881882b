source $::env(TOP_FLOW_DIR)/legalise.tcl

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, far above the upper layers. The builder spaces
# its buffers by M5's 19 ohm/um instead.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts the memories and the lanes on a macro tree of their own. It would clock the
# memories ahead of the registers around them, and it balances the lanes by delaying the whole
# register tree, which a lane view with a large pin load turns into thousands of delay buffers. Both
# kinds come off the net here. post_cts.tcl hangs the memories on the register tree and gives each
# lane a driver of its own, tapped where the lane's insertion delay is balanced.
set block [ord::get_db_block]
set ::top_macro_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
  } elseif {$master eq "mimodet_lane"} {
    set pin [$inst findITerm clk_core]
  } else {
    continue
  }
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName]/[[$pin getMTerm] getName] is unconnected"
  }
  lappend ::top_macro_clocks [list [$inst getName] $master [[$pin getMTerm] getName] [$net getName]]
  $pin disconnect
}
if {[llength $::top_macro_clocks] != 10} {
  error "pre_cts: expected six memory and four lane clock pins, found [llength $::top_macro_clocks]"
}
puts "pre_cts: [llength $::top_macro_clocks] macro clock pins taken off the tree"
