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
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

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
  set channel [open $lef w]
  puts -nonewline $channel $head$tail
  close $channel
  puts "views: M6 obstruction in [llength $bands] bands, every $::env(M6_RESERVED_EVERY) track free"
}
