# CORNER
# One corner is loaded in each session, so the timing view carries only that corner's arcs.
set corner $::env(VIEW_CORNER)
set kit $::env(KIT_DIR)
set name [string tolower $corner]

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set cell [$block getName]
foreach library [lsort [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*] *_250407*]] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# CONSTRAINTS
# The view is written without driving cells, because write_timing_model counts a port's driving
# cell into every arc and the parent drives the ports with its own cells.
rename ::sta::set_driving_cell ::sta::sdc_set_driving_cell
proc ::sta::set_driving_cell {args} {}
rename ::set_driving_cell {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
# PARASITICS
# The routed block's views read its extracted SPEF. The early views, written from the globally
# routed block before it is routed (VIEW_SPEF empty), estimate the wires from placement with the
# kit's layer values and the clock wires on the layer that the block's tree stage assumed.
set estimated [expr {$::env(VIEW_SPEF) eq ""}]
if {$estimated} {
  source $kit/setRC.tcl
  set_wire_rc -clock -layer $::env(VIEW_CLOCK_WIRE_LAYER)
} else {
  read_spef $::env(VIEW_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
if {$estimated} {
  estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 1 -format end
set path [find_timing_paths -path_delay max -to [all_outputs]]
set arrival [get_property [lindex [get_property $path points] end] arrival]
puts [format "views: %s clock to output %.1f ps" $corner $arrival]
write_timing_model -library_name ${cell}_$name -cell_name $cell $::env(VIEW_DIR)/${cell}_$name.lib

# ABSTRACT
# Every layer that the block uses is blocked whole, but M6 keeps every third track free for the
# parent's buses over the block: its obstruction is rewritten as bands over the block's own tracks.
# The abstract is written once, in the SS session.
if {$corner eq "SS"} {
  set lef $::env(VIEW_DIR)/$cell.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set layer [[ord::get_db_tech] findLayer M6]
  set micron [$block getDbUnitsPerMicron]
  set half [expr {[$layer getWidth] / 2}]
  set width [expr {double([[$block getDieArea] dx]) / $micron}]
  set bands {}
  set first ""
  set index 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$index % $::env(M6_RESERVED_EVERY) == $::env(M6_RESERVED_PHASE)} {
      if {$first ne ""} {
        lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" [expr {double($first - $half) / $micron}] \
          $width [expr {double($last + $half) / $micron}]]
      }
      set first ""
    } else {
      if {$first eq ""} {
        set first $y
      }
      set last $y
    }
    incr index
  }
  if {$first ne ""} {
    lappend bands [format "     RECT  0 %.3f %.3f %.3f ;" [expr {double($first - $half) / $micron}] \
      $width [expr {double($last + $half) / $micron}]]
  }

  set channel [open $lef]
  set text [read $channel]
  close $channel
  set split [string first "\n  OBS\n" $text]
  if {$split < 0} {
    error "views: no OBS section in $lef"
  }
  set head [string range $text 0 [expr {$split - 1}]]
  set tail [string range $text $split end]
  if {![regsub {LAYER M6 ;\s*\n\s*RECT[^;]*;} $tail "LAYER M6 ;\n[join $bands \n]" tail]} {
    error "views: no M6 obstruction in $lef"
  }
  puts "views: M6 obstruction in [llength $bands] bands, every $::env(M6_RESERVED_EVERY) track free"

  # SUPPLY PIN PIECES
  # The parent's drop analysis draws a block's current at the centre of each pin shape, which for
  # a strap as wide as the block lies far from the parent's vias on 32 nm of M6. Each strap is
  # written as pieces of one pitch of the parent's M7 straps instead, cut where none of the
  # parent's M7 straps of the same net crosses in any lane position, so that every piece holds one
  # via from the parent and draws its share of the current between two of them.
  set piece $::env(LANE_SUPPLY_PIECE_UM)
  set text $head$tail
  foreach net {VDD VSS} {
    set cut $::env(LANE_SUPPLY_CUT_${net}_UM)
    set start [string first "\n  PIN $net\n" $text]
    set end [string first "\n  END $net\n" $text]
    if {$start < 0 || $end < $start} {
      error "views: no pin $net in $lef"
    }
    set section [string range $text $start [expr {$end - 1}]]
    set first_port [string first "\n    PORT\n" $section]
    set rects [regexp -all -inline {\n    PORT\n      LAYER M6 ;\n        RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\n    END} $section]
    set ports [regexp -all {\n    PORT\n} $section]
    if {$first_port < 0 || [llength $rects] != 5 * $ports} {
      error "views: pin $net in $lef has ports other than single M6 rectangles"
    }
    set ports_text [string range $section 0 $first_port]
    set pieces 0
    foreach {all x0 y0 x1 y1} $rects {
      set edges [list $x0]
      set k [expr {int(ceil(($x0 + $piece - $cut) / $piece))}]
      while {$cut + $k * $piece <= $x1 - $piece} {
        lappend edges [format %.3f [expr {$cut + $k * $piece}]]
        incr k
      }
      lappend edges $x1
      foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        append ports_text [format "    PORT\n      LAYER M6 ;\n        RECT  %s %s %s %s ;\n    END\n" $low $y0 $high $y1]
        incr pieces
      }
    }
    set text [string range $text 0 [expr {$start - 1}]][string trimright $ports_text \n][string range $text $end end]
    puts "views: $net pin in $pieces pieces on [expr {[llength $rects] / 5}] straps"
  }

  set channel [open $lef w]
  puts -nonewline $channel $text
  close $channel
}
