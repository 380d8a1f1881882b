# The flow's own synthesis script, with its one ABC call spread over processes, one module each.
# ABC maps every module on its own in either case, so the netlist is the one a single call with the
# same script gives. Only the wall time changes, because the lane keeps ten multiply-accumulate units
# as modules.
set channel [open $::env(SCRIPTS_DIR)/synth.tcl]
set script [read $channel]
close $channel
set serial_call {log_cmd abc {*}$abc_args}
if {[string first $serial_call $script] < 0} {
  error "synth_parallel_abc: the flow's synthesis script has no '$serial_call'"
}

# ABC SCRIPT
# The flow's speed script less its buffering and upsizing, which time on no wires. Without them the
# lane maps to fewer logic cells (76,721 against 79,482 with every fractional cell in run record
# pass-loop-precision-03), which keeps it under sign-off's size limit. The placer's repair buffers
# and sizes on placed wires instead.
set channel [open $::env(SCRIPTS_DIR)/abc_speed.script]
set speed_lines [split [string trim [read $channel]] "\n"]
close $channel
set lane_lines [lsearch -all -inline -not -regexp $speed_lines {^(buffer|upsize)\M}]
if {[llength $lane_lines] != [llength $speed_lines] - 2} {
  error "synth_parallel_abc: the flow's speed script has no single buffer and upsize step"
}
set ::lane_abc_script $::env(OBJECTS_DIR)/abc_lane.script
set channel [open $::lane_abc_script w]
puts $channel [join $lane_lines "\n"]
close $channel

proc parallel_abc {abc_args} {
  set at [lsearch -exact $abc_args -script]
  if {$at < 0} {
    error "synth_parallel_abc: no -script in the ABC arguments"
  }
  lset abc_args [expr {$at + 1}] $::lane_abc_script
  set folder $::env(OBJECTS_DIR)/abc_modules
  file delete -force $folder
  file mkdir $folder

  # one RTLIL file and one script per module
  set modules [split [string trim [tee -q -s result.string select -list-mod *]] "\n"]
  set index 0
  set jobs {}
  foreach module $modules {
    set part $folder/part$index
    select [string map {[ \\[ ] \\]} $module]
    write_rtlil -selected $part.in.il
    select -clear
    set script [open $part.ys w]
    puts $script "read_rtlil $part.in.il"
    puts $script "abc [join $abc_args]"
    puts $script "write_rtlil $part.out.il"
    close $script
    lappend jobs $part
    incr index
  }
  puts "synth_parallel_abc: [llength $jobs] modules on $::env(NUM_CORES) processes"

  exec sh -c "printf '%s\\n' $jobs | xargs -P $::env(NUM_CORES) -I PART yosys -q -l PART.log -s PART.ys" >@ stdout 2>@ stderr

  # mapped modules replace the unmapped ones
  foreach module $modules part $jobs {
    if {![file exists $part.out.il]} {
      error "synth_parallel_abc: no result for $module"
    }
    delete [string map {[ \\[ ] \\]} $module]
    read_rtlil $part.out.il
  }
}

set script [string map [list $serial_call {parallel_abc $abc_args}] $script]
eval $script
