# CLOCK REPORT
# Latency and skew of both clocks at each corner, the lanes' internal insertion included, and the
# arrival at each lane's clock pin. A lane's own registers are clocked that arrival plus the
# insertion delay of its view (max_clock_tree_path, rise and fall).
proc clock_report {title} {
  puts "clock report: $title"
  foreach corner $::env(CORNERS) {
    puts "clock report: corner $corner"
    report_clock_latency -include_internal_latency -scenes $corner
    report_clock_skew -include_internal_latency -scenes $corner
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne "mimodet_lane"} continue
      puts -nonewline "clock report: [$inst getName]/clk_core at $corner "
      report_arrival -scene $corner [$inst getName]/clk_core
    }
  }
  foreach view [list $::env(LANE_SLOW_LIB) $::env(LANE_FAST_LIB)] {
    set channel [open $view]
    set text [read $channel]
    close $channel
    set found [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\)\s*\{\s*values\("([0-9.]+)"\);} $text -> rise fall]
    if {!$found} {
      error "clock report: no max_clock_tree_path in $view"
    }
    puts "clock report: [file tail $view] insertion delay rise $rise fall $fall"
  }
}
