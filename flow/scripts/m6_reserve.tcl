# Blocks every M6 track that the top keeps for its own buses over a hardened block. The block sits
# on a multiple of the track group in y, so its track numbers match the top's.
proc m6_reserve {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set layer [$tech findLayer M6]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 930 "m6_reserve: M6 has no track grid"
  }
  set die [$block getDieArea]
  set half_width [expr {[$layer getWidth] / 2}]
  set every $::env(M6_RESERVED_EVERY)
  set phase $::env(M6_RESERVED_PHASE)
  set count 0
  set index 0
  foreach y [$grid getGridY] {
    if {$index % $every == $phase} {
      odb::dbObstruction_create $block $layer [$die xMin] [expr {$y - $half_width}] \
        [$die xMax] [expr {$y + $half_width}]
      incr count
    }
    incr index
  }
  puts "m6_reserve: blocked $count of $index M6 tracks"
}
