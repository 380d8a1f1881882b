# Breaks a placed lane in four known ways: a macro turned, a pin moved to the north edge, one
# reserved M6 track left open and one scan chain cut.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# MACRO TURNED
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    break
  }
}

# PIN ON THE NORTH EDGE
set bterm [$block findBTerm clk_core]
foreach pin [$bterm getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
  }
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
$pin setPlacementStatus FIRM

# RESERVED TRACK OPEN
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

# CHAIN CUT
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_ODB)
