# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# LANE KEEP-OUT
# M5 and M6 over a lane belong to the lane (and M6 also to the top's reserved tracks), so the
# top's own M5/M6 straps stop at the lane's edge. The obstructions hold only while the grid is
# built; pdn_release.tcl removes them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mimodet_lane"} continue
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend ::lane_keep_out $obstruction
  }
}

# CORE GRID
# Rails and the M5/M6 straps feed the top's own rows. M7 crosses the whole die, lanes included,
# and M8/M9 form the mesh that the bumps feed. M9 carries the top's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Default V6 arrays sit 34 nm apart where the rules want 45, and default V8 arrays break the
# wire rules, so both connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
# A lane's supply pins are its M6 strap pairs; the top's M7 straps land on them.
define_pdn_grid -name lanes -macro -cells mimodet_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# REGROUP MEMORIES
# The memory's M4 rails meet the top's M5 straps that cross it.
define_pdn_grid -name memories -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid memories -layers {M4 M5}
