# CORNER
# Sign-off times setup at the slow corner, and the port budgets count from the register nearest the
# mean clock arrival, so the constraints are resolved on that corner's parasitics.
set corner $::env(SDC_CORNER)
set kit $::env(KIT_DIR)

foreach library [lsort [lsearch -all -inline -not [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*] *_250407*]] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
if {$::env(SDC_LANE_DIR) ne ""} {
  read_liberty $::env(SDC_LANE_DIR)/mimodet_lane_[string tolower $corner].lib
}
read_db $::env(SDC_ODB)
read_spef $::env(SDC_SPEF)

# MODE
# The constraints read the mode from the environment and the clocks propagate, as at sign-off.
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)
write_sdc -no_timestamp $::env(SDC_OUT)

# OBJECT LISTS
# write_sdc gives an exception on several objects as [list [get_ports {a}] [get_ports {b}]]. Where all
# the queries are of one kind they become one query, so that the file calls nothing but the object
# queries. A list of mixed kinds is left as it is, and the check after this session fails it.
set channel [open $::env(SDC_OUT)]
set text [read $channel]
close $channel
set written ""
set merged 0
while {[regexp -indices {\[list((?:[\s\\]*\[get_\w+ \{[^{}]*\}\])+)[\s\\]*\]} $text whole items]} {
  lassign $whole first last
  set body [string range $text {*}$items]
  set kinds [lsort -unique [regexp -all -inline {get_\w+} $body]]
  set replacement [string range $text $first $last]
  if {[llength $kinds] == 1} {
    set names [lmap name [regexp -all -inline {\{[^{}]*\}} $body] {string range $name 1 end-1}]
    set replacement "\[$kinds \{[join $names]\}\]"
    incr merged
  }
  append written [string range $text 0 [expr {$first - 1}]] $replacement
  set text [string range $text [expr {$last + 1}] end]
}

# LIBRARY CELLS
# write_sdc names a library cell with the library of this session's corner (mimodet_lane_ss), which a
# session at another corner does not hold. Each is named under any library instead, as in the source.
set text $written$text
set written ""
while {[regexp -indices {\[get_lib_cells \{([^{}]*)\}\]} $text whole names]} {
  lassign $whole first last
  set cells [lmap name [string range $text {*}$names] {regsub {^[^/]*/} $name */}]
  append written [string range $text 0 [expr {$first - 1}]] "\[get_lib_cells \{[join $cells]\}\]"
  set text [string range $text [expr {$last + 1}] end]
}
set channel [open $::env(SDC_OUT) w]
puts -nonewline $channel $written$text
close $channel
puts "handoff: $::env(SDC_MODE) constraints written at $corner to $::env(SDC_OUT), $merged object lists made single queries"
