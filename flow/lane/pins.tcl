# SOUTH EDGE PINS
# The RE feed enters at the south-west, clock, reset and test sit in the middle and the LLR
# return leaves at the south-east, in the order that the spine sees them.
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $micron}]

proc lane_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  if {![llength $names]} {
    utl::error FLW 910 "pins: no port matches $patterns"
  }
  return $names
}

set feed [lane_ports {re_valid re_ready re_last re_data[*]}]
set middle [lane_ports {clk_core rst_core_n scan_en test_mode scan_in[*] scan_out[*]}]
set llr [lane_ports {llr_valid llr_ready llr_last llr_tag[*] llr_data[*]}]

# Pins are spread evenly over their region, in port order, on M5 tracks.
set layer [[[ord::get_db] getTech] findLayer M5]
set pitch [expr {double([$layer getPitch]) / $micron}]
set track_offset [expr {double([lindex [[$block findTrackGrid $layer] getGridX] 0]) / $micron}]

proc spread {names low high pitch track_offset} {
  set pin_length 0.096
  set step [expr {floor(($high - $low) / [llength $names] / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    utl::error FLW 911 "pins: [llength $names] pins do not fit between $low and $high um"
  }
  set x [expr {$low + $step / 2}]
  foreach name $names {
    set track_x [expr {$track_offset + round(($x - $track_offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer M5 -location [list $track_x [expr {$pin_length / 2}]] \
      -pin_size [list 0.024 $pin_length]
    set x [expr {$x + $step}]
  }
}

set feed_end [expr {0.42 * $width}]
set llr_start [expr {0.58 * $width}]
spread $feed 1.0 $feed_end $pitch $track_offset
spread $middle $feed_end $llr_start $pitch $track_offset
spread $llr $llr_start [expr {$width - 1.0}] $pitch $track_offset
