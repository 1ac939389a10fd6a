read_db $::env(BUILD_DIR)/final.odb

# physical cells
# Fill and tap cells have no signal pin, and neither netlist lists them, as in sign-off's own.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set mterm
    }]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEW_SUPPLY_NETLIST)
