set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# one corner, as sign-off times it
define_corners $corner
read_liberty -corner $corner $::env(VIEW_LIBERTY)
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_spef -corner $corner $::env(VIEW_SPEF)

# mode constraints
# The port delays stand against the register nearest the mean clock arrival, which the mode
# files find only with this set and the extracted tree loaded.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 6 $::env(VIEW_SDC)
