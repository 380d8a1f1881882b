# ROUTED TOP PICTURE
# Macros, cells and signal wiring without the supply grid, the whole die at about 800 pixels across.
read_db $::env(TOP_ODB)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/names" visible false
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
save_image -area [list 0 0 $width $height] -resolution [expr {$width / 800.0}] $::env(IMAGE)
