# Extraction rewrites the wires that it reads, so the ECO's routed database is extracted and reported
# in a session of its own and is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/port_registers.tcl
load_design 6_1_fill.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_REPORT_SPEF)

# PARASITICS AND CONSTRAINTS
# As in the ECO: the stage SDC without port delays, then the extracted wires, then the SDC.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_REPORT_SPEF)
}
set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]

# PORT REGISTERS
# As the ECO finds them, less those of the resets, which carry no clock and are bounded by a path
# delay only.
set ignored {scan_en test_mode rst_core_n rst_ingress_n}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ignored [get_full_name $source]
  }
}
set registers {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $ignored} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
    }
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] [sta::sta_to_db_inst [$pin instance]]
    }
  }
}

# OFFSET FROM THE MEAN
# A report for the run record only. Sign-off judges the port skew.
set report [open $::env(ECO_PORT_REPORT) w]
foreach corner {slow fast} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set mean [mean_clock_arrival $name $corner]
    set count 0
    set worst 0.0
    set worst_at ""
    dict for {register inst} $registers {
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      if {[$inst findITerm CLK] eq "NULL"} continue
      set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $register/CLK] vertices] 0] rise]
      if {![dict exists $times $name]} continue
      incr count
      set offset [expr {[clock_arrival $register/CLK $corner $name] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_at $register
      }
      puts $report [format "port register: %s %s %s at %+.1f ps from the mean" $corner $name $register $offset]
    }
    puts $report [format "port registers: %s %s mean %.1f ps, %d port registers, furthest %s at %+.1f ps" \
      $corner $name $mean $count $worst_at $worst]
  }
}
close $report
