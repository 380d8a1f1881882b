# Runs under the flow's 'make run' with CHECK_ODB and CHECK_SDC set. The last line is
# PLACED CHECKS PASS or PLACED CHECKS FAIL; any other ending counts as a failure.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# The committed SDC is read as written, so a name that matches nothing shows here. The caller
# fails on any STA "not found" warning between these two lines.
puts "PLACED CHECKS: reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "PLACED CHECKS: constraints read"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set failures {}
set block [ord::get_db_block]

# VIEWS READ
# Every library and master in the database, for the check that no 256x128 view was read.
set listing [open $::env(CHECK_MASTERS) w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $listing "[$lib getName] [$master getName]"
  }
}
close $listing

# UNCONSTRAINED ENDPOINTS AND CLOCKS
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend failures "check_setup found unconstrained or unclocked logic"
}

# LEGAL PLACEMENT
# A database from global placement is not legalised yet; its macros are still checked below.
if {![info exists ::env(CHECK_CELLS_LEGAL)] || $::env(CHECK_CELLS_LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
  }
} else {
  puts "PLACED CHECKS: cells not legalised yet, so only macros are checked for legality"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] leaves the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro [$inst getName] is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -error_file $::env(REPORTS_DIR)/grid_[$net getName].rpt} message]} {
    lappend failures "check_power_grid [$net getName]: $message"
  }
}

foreach failure $failures {
  puts "PLACED CHECKS: $failure"
}
if {[llength $failures]} {
  puts "PLACED CHECKS FAIL"
} else {
  puts "PLACED CHECKS PASS"
}
