namespace eval scan {
  # ASAP7 plain flops and their muxed-D twins. Both keep only QN, so a chain inverts at every stage.
  variable twins {
    {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} SDFHx1_ASAP7_75t_
    {^DFFHQNx2_ASAP7_75t_(L|R|SL)$} SDFHx2_ASAP7_75t_
    {^DFFHQNx3_ASAP7_75t_(L|R|SL)$} SDFHx3_ASAP7_75t_
  }
  variable buffer_master BUFx2_ASAP7_75t_L
  variable report_file ""
}

proc scan::twin {master_name} {
  variable twins
  foreach {pattern stem} $twins {
    if {[regexp $pattern $master_name -> vt]} {
      return $stem$vt
    }
  }
  return ""
}

proc scan::is_flop {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK CLKN}} {
      return [expr {![$master isBlock] && ![string match ICG* [$master getName]]}]
    }
  }
  return 0
}

proc scan::is_supply {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}]
}

proc scan::port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan::say {text} {
  variable report_file
  puts "scan: $text"
  if {$report_file ne ""} {
    set channel [open $report_file a]
    puts $channel $text
    close $channel
  }
}

# SWAP
# Every flop with a twin becomes its twin in place, with SE on the enable port and SI left open
# until the chains are stitched after global placement.
proc scan::swap {enable_port exempt_patterns} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $block $enable_port]
  set swapped 0
  set exempt {}
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    set name [$inst getName]
    set skip 0
    foreach pattern $exempt_patterns {
      if {[string match $pattern $name]} { set skip 1 }
    }
    if {$skip} {
      lappend exempt "$name [$master getName]"
      continue
    }
    if {[string match SDF* [$master getName]]} continue
    set twin_name [twin [$master getName]]
    if {$twin_name eq ""} {
      lappend missing "$name [$master getName]"
      continue
    }
    set twin_master [$db findMaster $twin_name]
    if {$twin_master eq "NULL"} {
      utl::error FLW 902 "scan: master $twin_name is not loaded"
    }

    # dbInst swapMaster wants equal pin lists, so the twin is a new instance under the old name.
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![is_supply $iterm]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
      [$new findITerm $pin] connect $net
    }
    [$new findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $new setOrient $orient
      $new setOrigin {*}$origin
      $new setPlacementStatus $status
    }
    incr swapped
  }
  say "swapped $swapped flops to scan flops"
  foreach line $exempt {
    say "exempt $line"
  }
  foreach line $missing {
    say "no scan twin $line"
  }
  return [llength $missing]
}

# CAPACITY
# Checked right after the swap, so that a lane with too many flops stops before placement.
proc scan::domain_flops {clock} {
  set members {}
  foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match SDF* [[$db_inst getMaster] getName]]} {
      lappend members $db_inst
    }
  }
  return $members
}

proc scan::check_capacity {domains max_length} {
  foreach domain $domains {
    lassign $domain clock first chains
    set count [llength [domain_flops $clock]]
    say "domain $clock: $count flops for $chains chains of at most $max_length"
    if {$count > $chains * $max_length} {
      utl::error FLW 905 "scan: $clock has $count flops, over $chains chains of $max_length"
    }
  }
}

# STITCH
# Each domain is cut into strips west to east, one chain a strip. A chain runs north along the west
# half of its strip and back south along the east half, so it starts and ends near the south pins.
proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
    set strip [lrange $located $first $last]
    set middle [expr {[llength $strip] / 2}]
    set north [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
    set members {}
    foreach item [concat $north $south] {
      lappend members [lindex $item 2]
    }
    lappend result $members
  }
  return $result
}

proc scan::port_x {block name} {
  return [[[$block findBTerm $name] getBBox] xMin]
}

proc scan::place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc scan::make_buffer {block name input_net output_net x y} {
  variable buffer_master
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  place_near $buffer $x $y
  return $buffer
}

# Removes a tie or buffer whose output drives nothing, then its own dead drivers.
proc scan::remove_dead {inst} {
  set name [[$inst getMaster] getName]
  if {![string match TIE* $name] && ![string match BUF* $name]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![is_supply $iterm] && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_dead [$driver getInst]
    }
  }
}

proc scan::output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# domains: {clock first_port_index chains} ...; ports are IN_BASE[i] and OUT_BASE[i].
proc scan::stitch {domains in_base out_base max_length avoid_tail} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set total 0
  set index 0
  foreach domain $domains {
    lassign $domain clock first chains
    set members [domain_flops $clock]
    if {[llength $members] > $chains * $max_length} {
      utl::error FLW 903 "scan: $clock has [llength $members] flops, over $chains chains of $max_length"
    }
    say "domain $clock: [llength $members] flops in $chains chains"

    set chain 0
    foreach ordered [order $members $chains] {
      set port [expr {$first + $chain}]

      # A chain never ends on a flop that the avoid patterns name, such as a synchroniser's first stage.
      set position [expr {[llength $ordered] - 1}]
      while {$position > 0} {
        set hit 0
        foreach pattern $avoid_tail {
          if {[string match $pattern [[lindex $ordered $position] getName]]} { set hit 1 }
        }
        if {!$hit} break
        incr position -1
      }
      if {$position != [llength $ordered] - 1} {
        set keep [lindex $ordered $position]
        set ordered [lreplace $ordered $position $position]
        lappend ordered $keep
      }

      # scan input through a port buffer
      set in_net [port_net $block "$in_base\[$port\]"]
      set chain_net [odb::dbNet_create $block "scan_chain_${port}_in"]
      make_buffer $block "scan_in_buffer_$port" $in_net $chain_net [port_x $block "$in_base\[$port\]"] [$core yMin]
      set previous $chain_net
      foreach inst $ordered {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
          $si disconnect
        }
        $si connect $previous
        set previous [output_net $inst]
      }

      # scan output: the tie that the RTL left on the port goes
      set out_net [port_net $block "$out_base\[$port\]"]
      foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          $iterm disconnect
          remove_dead $driver
        }
      }
      make_buffer $block "scan_out_buffer_$port" $previous $out_net [port_x $block "$out_base\[$port\]"] [$core yMin]

      say [format "chain %d %s %d flops first %s last %s" $port $clock [llength $ordered] \
        [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
      incr total [llength $ordered]
      incr chain
    }
  }

  # every scan flop must sit in a chain
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
  }
  if {$scan_flops != $total} {
    utl::error FLW 904 "scan: $scan_flops scan flops but $total in chains"
  }
  say "stitched $total flops"
}
