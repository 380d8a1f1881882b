# Draws a 10 um signal wire of the placed lane along its third reserved M6 track, as a router would
# if the lane's blockage were lost.
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set micron [$block getDbUnitsPerMicron]
set tracks [[$block findTrackGrid $layer] getGridY]
set y [lindex $tracks [expr {2 * $::env(M6_RESERVED_EVERY) + $::env(M6_RESERVED_PHASE)}]]
set x [expr {[[$block getDieArea] xMin] + 5 * $micron}]

set net [$block findNet scan_en]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * $micron}] $y
$encoder end

write_db $::env(BAD_ODB)
