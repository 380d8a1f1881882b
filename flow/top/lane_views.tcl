# LANE VIEWS
# One corner is loaded in this session, so the timing view carries only that corner's arcs.
set corner $::env(VIEW_CORNER)
set kit $::env(KIT_DIR)
set name [string tolower $corner]

read_db $::env(LANE_ODB)
foreach library [lsort [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*] *_250407*]] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib

# The clock port keeps no driving cell: write_timing_model would count that cell into every arc,
# and the top drives the lane's clock pin from its own tree.
rename ::sta::set_driving_cell ::sta::sdc_set_driving_cell
proc ::sta::set_driving_cell {args} {
  set kept {}
  foreach object [lindex $args end] {
    if {[catch {get_full_name $object} port]} {
      set port $object
    }
    if {$port ne "clk_core"} {
      lappend kept $object
    }
  }
  if {[llength $kept]} {
    ::sta::sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
rename ::set_driving_cell {}
interp alias {} ::set_driving_cell {} ::sta::set_driving_cell
read_sdc $::env(LANE_SDC)

# A database with a built tree is timed through it, so that the arcs and the insertion delay carry
# the tree. A placed one has its bare clock net timed as it stands.
set_propagated_clock [all_clocks]

source $kit/setRC.tcl
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 1 -format end
write_timing_model -library_name mimodet_lane_$name -cell_name mimodet_lane $::env(VIEW_DIR)/mimodet_lane_$name.lib

# ABSTRACT
# Every layer that the lane uses is blocked whole, but M6 keeps every third track free for the
# top's buses over the lane: its obstruction is rewritten as bands over the lane's own tracks.
if {$corner eq "SS"} {
  set lef $::env(VIEW_DIR)/mimodet_lane.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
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
    error "lane views: no OBS section in $lef"
  }
  set head [string range $text 0 [expr {$split - 1}]]
  set tail [string range $text $split end]
  if {![regsub {LAYER M6 ;\s*\n\s*RECT[^;]*;} $tail "LAYER M6 ;\n[join $bands \n]" tail]} {
    error "lane views: no M6 obstruction in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel $head$tail
  close $channel
  puts "lane views: M6 obstruction in [llength $bands] bands, every $::env(M6_RESERVED_EVERY) track free"
}
