# CLOCK-GATE GROUPS
# The top's chains keep the registers of one clock gate together. Stitched by location alone, a
# chain would pass between the FIFO entries' and the assembler slots' gates at almost every step, and
# the hold repair after the tree would buffer each of those scan inputs. Each chain still takes one
# strip of the domain, west to east, and within the strip runs gate by gate, north along the west
# half of the gate's registers and back south along the east half.
proc scan::clock_group {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return ""
  }
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

proc scan::snake {located} {
  set located [lsort -integer -index 0 $located]
  set middle [expr {[llength $located] / 2}]
  set north [lsort -integer -index 1 [lrange $located 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $located $middle end]]
  set members {}
  foreach item [concat $north $south] {
    lappend members [lindex $item 2]
  }
  return $members
}

proc scan::order {insts chains} {
  set located {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]

    # gates in the order of their registers' mean x
    set groups [dict create]
    foreach item [lrange $located $first $last] {
      dict lappend groups [clock_group [lindex $item 2]] $item
    }
    set placed_groups {}
    dict for {group items} $groups {
      set sum 0
      foreach item $items {
        incr sum [lindex $item 0]
      }
      lappend placed_groups [list [expr {$sum / [llength $items]}] $group]
    }
    set members {}
    foreach entry [lsort -integer -index 0 $placed_groups] {
      lappend members {*}[snake [dict get $groups [lindex $entry 1]]]
    }
    lappend result $members
  }
  return $result
}
