# Parasitic extraction at each timing corner, sourced by detail_route.tcl and eco.tcl
# The slow corner takes the kit's maximum OpenRCX rules and the fast corner its minimum rules,
# as sign-off does; each goes to reports/STAGE_RULES.spef.
set extraction_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set extraction_names [dict create slow max fast min]

proc extract_corners {stage} {
  global extraction_rules extraction_names
  dict for {corner rules} $extraction_rules {
    if {![file exists $rules]} {
      error "extraction rules $rules not found"
    }
    define_process_corner -ext_model_index 0 [dict get $extraction_names $corner]
    extract_parasitics -ext_model_file $rules
    write_spef $::env(BUILD_DIR)/reports/${stage}_[dict get $extraction_names $corner].spef
  }
}

proc read_corners {stage} {
  global extraction_names
  dict for {corner name} $extraction_names {
    read_spef -corner $corner $::env(BUILD_DIR)/reports/${stage}_$name.spef
  }
}
