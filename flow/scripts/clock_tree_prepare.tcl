# CLOCK WIRES
# The kit's clock wire estimate is far above the layers that the tree is routed on, which makes
# the tree builder buffer too often.
set_wire_rc -clock -layer $::env(CLOCK_TREE_WIRE_LAYER)

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which reaches them far earlier than the
# registers around them and costs hold buffers on every macro input. Their clock pins leave the net
# here, and clock_tree_repair.tcl hangs each on the nearest leaf of the register tree.
set ::clock_tree_macro_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::clock_tree_macro_pins [list $iterm $net]
  $iterm disconnect
  puts "clock tree: [$inst getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
}
