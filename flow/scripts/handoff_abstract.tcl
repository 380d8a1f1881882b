read_db $::env(ABSTRACT_ODB)
set block [ord::get_db_block]
set cell [$block getName]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
set lef $::env(ABSTRACT_LEF)

# ABSTRACT
# A level whose abstract the flow already wrote (the lane's, which the top was built on) is only
# checked here.
if {$::env(ABSTRACT_WRITE) eq "1"} {
  write_abstract_lef -bloat_occupied_layers $lef
}

# PINS AND OBSTRUCTIONS AS WRITTEN
set channel [open $lef]
set text [read $channel]
close $channel
set pins {}
set obstruction {}
set section ""
foreach line [split $text \n] {
  set words [regexp -all -inline {[^\s;]+} $line]
  switch -- [lindex $words 0] {
    PIN {
      set section pin
      set pin [lindex $words 1]
      set use SIGNAL
      set shapes {}
    }
    OBS {
      set section obstruction
    }
    USE {
      set use [lindex $words 1]
    }
    LAYER {
      set layer [lindex $words 1]
    }
    RECT {
      lassign [lrange $words 1 4] x0 y0 x1 y1
      if {$section eq "pin"} {
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      } elseif {$section eq "obstruction"} {
        dict lappend obstruction $layer [list $x0 $y0 $x1 $y1]
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        dict set pins $pin [list $use $shapes]
        set section ""
      } elseif {$section eq "obstruction" && [llength $words] == 1} {
        set section ""
      }
    }
  }
}

set problems {}
proc problem {text} {
  lappend ::problems $text
}

# SIGNAL PINS ON THEIR EDGES
set sides $::env(ABSTRACT_SIDES)
set signal_terms 0
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    incr signal_terms
  }
}
set on_side {}
set signal_pins 0
dict for {name pin} $pins {
  lassign $pin use shapes
  if {$use ni {SIGNAL CLOCK}} continue
  incr signal_pins
  if {![llength $shapes]} {
    problem "pin $name has no shape"
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    set side ""
    if {abs($y1 - $height) < 0.0005} {
      set side north
    } elseif {abs($y0) < 0.0005} {
      set side south
    } elseif {abs($x0) < 0.0005} {
      set side west
    } elseif {abs($x1 - $width) < 0.0005} {
      set side east
    }
    if {$side ni $sides} {
      problem "pin $name has a $layer shape at $x0 $y0 $x1 $y1, not on the [join $sides { or }] edge"
    } else {
      dict incr on_side $side
    }
  }
}
if {$signal_pins != $signal_terms} {
  problem "$signal_pins signal pins in the abstract, $signal_terms in the database"
}
puts "handoff: $signal_pins signal pins, shapes by edge: $on_side"

# SUPPLY PINS
# Each supply pin must lie on the supply layers only, and on the top's mesh every strap of the net
# on the pin layer must be a port of the pin.
set supply_layers $::env(ABSTRACT_SUPPLY_LAYERS)
foreach {net use} {VDD POWER VSS GROUND} {
  if {![dict exists $pins $net] || [lindex [dict get $pins $net] 0] ne $use} {
    problem "no $use pin $net"
    continue
  }
  set shapes [lindex [dict get $pins $net] 1]
  set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
  foreach layer $layers {
    if {$layer ni $supply_layers} {
      problem "pin $net has shapes on $layer, outside [join $supply_layers /]"
    }
  }
  set straps 0
  set missing 0
  if {$::env(ABSTRACT_STRAP_LAYER) ne ""} {
    set strap_layer $::env(ABSTRACT_STRAP_LAYER)
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $strap_layer} continue
        incr straps
        set found 0
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          if {$layer eq $strap_layer && abs($x0 * $micron - [$box xMin]) < 0.5 && abs($y0 * $micron - [$box yMin]) < 0.5 &&
              abs($x1 * $micron - [$box xMax]) < 0.5 && abs($y1 * $micron - [$box yMax]) < 0.5} {
            set found 1
          }
        }
        if {!$found} {
          incr missing
        }
      }
    }
    if {$straps == 0 || $missing} {
      problem "pin $net covers [expr {$straps - $missing}] of the $straps $strap_layer straps of its net"
    }
  }
  set strap_note [expr {$straps ? ", $straps straps of the net, [expr {$straps - $missing}] of them ports" : ""}]
  puts "handoff: pin $net on [join $layers /], [llength $shapes] shapes$strap_note"
}

# M6 OBSTRUCTION OF A HARDENED BLOCK
# The obstruction must leave every reserved M6 track free and cover each of the block's own.
if {$::env(ABSTRACT_M6_BANDS) eq "1"} {
  set bands {}
  if {[dict exists $obstruction M6]} {
    foreach rect [dict get $obstruction M6] {
      lassign $rect x0 y0 x1 y1
      lappend bands [list [expr {round($y0 * $micron)}] [expr {round($y1 * $micron)}]]
    }
  }
  set layer [[ord::get_db_tech] findLayer M6]
  set half [expr {[$layer getWidth] / 2}]
  set index 0
  set free 0
  set covered 0
  foreach y [[$block findTrackGrid $layer] getGridY] {
    set inside 0
    set touched 0
    foreach band $bands {
      lassign $band low high
      if {$low <= $y - $half && $y + $half <= $high} {
        set inside 1
      }
      if {$low < $y + $half && $y - $half < $high} {
        set touched 1
      }
    }
    if {$index % $::env(M6_RESERVED_EVERY) == $::env(M6_RESERVED_PHASE)} {
      if {$touched} {
        problem "the M6 obstruction covers reserved track [expr {double($y) / $micron}]"
      } else {
        incr free
      }
    } elseif {!$inside} {
      problem "the M6 obstruction leaves the block's own track [expr {double($y) / $micron}] open"
    } else {
      incr covered
    }
    incr index
  }
  puts "handoff: M6 obstruction in [llength $bands] bands, $free reserved tracks free, $covered own tracks covered"
}

foreach text [lrange $problems 0 19] {
  puts "handoff: FAIL, $text"
}
if {[llength $problems]} {
  puts "handoff: FAIL, [llength $problems] problems in $lef"
  exit 1
}
puts "handoff: ABSTRACT PASS $lef"
