read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps have no signal pin.
set physical {}
set counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $counts $name]} {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical $name
    }
  }
  dict incr counts $name
}
set total [llength [$block getInsts]]
set physical_count 0
foreach name $physical {
  incr physical_count [dict get $counts $name]
}
puts "handoff: [$block getName] has $total instances, $physical_count of them physical-only ([llength $physical] masters)"

# LVS NETLIST
write_verilog -include_pwr_gnd $::env(NETLIST_LVS)

# CHECKS
# Each netlist is counted by master: the simulation netlist must hold every instance but the
# physical-only ones, the LVS netlist every instance, with supply connections.
proc instances {file masters} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  foreach {all master} [regexp -all -inline -line {^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(} $text] {
    if {[dict exists $masters $master]} {
      dict incr found $master
    }
  }
  return [list $found [regexp -all {\.VDD\(} $text] [regexp -all {\.VSS\(} $text]]
}

set problems {}
foreach {kind file} [list simulation $::env(NETLIST_SIM) LVS $::env(NETLIST_LVS)] {
  lassign [instances $file $counts] found vdd vss
  set listed 0
  set listed_physical 0
  dict for {name count} $found {
    incr listed $count
    if {$name in $physical} {
      incr listed_physical $count
    }
  }
  puts "handoff: $kind netlist $file: $listed instances, $listed_physical physical-only, $vdd VDD and $vss VSS pins"
  if {$kind eq "simulation"} {
    if {$listed_physical != 0 || $listed != $total - $physical_count} {
      lappend problems "the simulation netlist holds $listed instances ($listed_physical physical-only), expected [expr {$total - $physical_count}] without physical-only cells"
    }
  } else {
    if {$listed != $total || $listed_physical != $physical_count} {
      lappend problems "the LVS netlist holds $listed instances ($listed_physical physical-only), expected $total ($physical_count)"
    }
    if {$vdd == 0 || $vss == 0} {
      lappend problems "the LVS netlist has no supply pins"
    }
  }
}
foreach problem $problems {
  puts "handoff: FAIL, $problem"
}
if {[llength $problems]} {
  exit 1
}
puts "handoff: NETLISTS PASS"
