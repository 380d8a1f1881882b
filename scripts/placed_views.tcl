# Writes a placed database's netlist and its parasitics estimated from placement, in the folder
# layout that sign-off gives its final views (layout/final.v, parasitics/CORNER.spef), so that the
# flat timing can run before the levels are routed. Runs in openroad with PLACED_ODB, KIT_DIR and
# VIEW_DIR set.
set kit $::env(KIT_DIR)
set folder $::env(VIEW_DIR)
file mkdir $folder/layout $folder/parasitics

read_db $::env(PLACED_ODB)
foreach library [lsort [glob $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*]] {
  read_liberty $library
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
source $kit/setRC.tcl

# NETLIST
# Taps and other cells without a signal pin have no timing view and are left out, as sign-off does.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $folder/layout/final.v

# PARASITICS
# Placement gives one estimate, so both corners get the same file.
estimate_parasitics -placement -spef_file $folder/parasitics/SS.spef
file copy -force $folder/parasitics/SS.spef $folder/parasitics/FF.spef
