# PIN SIDES
# RE ingress and its clock and reset on the north edge over the ingress registers; LLR egress,
# the core clock and reset and the test pins on the south edge under the readout. Each lane's own
# scan chains leave through the south edge below the outer half of that lane, clear of the
# egress pins in the middle.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set middle [expr {$die_width / 2}]

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc bit_names {base first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

set north [port_names {s_axis_re_* clk_ingress rst_ingress_n}]
lappend north {*}[bit_names scan_in 72 75] {*}[bit_names scan_out 72 75]
set_io_pin_constraint -pin_names $north \
  -region "top:[expr {$middle - 60}]-[expr {$middle + 60}]"

set south [port_names {m_axis_llr_* clk_core rst_core_n scan_en test_mode}]
lappend south {*}[bit_names scan_in 64 71] {*}[bit_names scan_out 64 71]
set_io_pin_constraint -pin_names $south \
  -region "bottom:[expr {$middle - 40}]-[expr {$middle + 40}]"

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mimodet_lane"} {
    lappend lanes $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set index 0
foreach lane $lanes {
  set box [$lane getBBox]
  set first [expr {16 * $index}]
  set last [expr {$first + 15}]
  set chains [concat [bit_names scan_in $first $last] [bit_names scan_out $first $last]]
  set west [expr {double([$box xMin]) / $dbu}]
  set east [expr {double([$box xMax]) / $dbu}]
  set centre [expr {($west + $east) / 2}]
  if {$centre < $middle} {
    set span "[expr {$west + 5}]-[expr {$centre - 5}]"
  } else {
    set span "[expr {$centre + 5}]-[expr {$east - 5}]"
  }
  set_io_pin_constraint -pin_names $chains -region "bottom:$span"
  incr index
}
