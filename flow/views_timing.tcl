set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# one corner
# With several corners in one session the fast model takes the slow corner's clock-to-output,
# which would hide hold misses at the chip top.
define_corners $corner
read_liberty -corner $corner $::env(VIEW_LIBERTY)
foreach lib $::env(SRAM_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(BUILD_DIR)/final.odb
read_spef -corner $corner $::env(VIEW_SPEF)

# The model's SDC is the mode's hand-off SDC without set_driving_cell, because
# write_timing_model would count the port driver into every arc and the chip top brings its own.
read_sdc $::env(VIEW_MODEL_SDC)

write_timing_model -library_name $::env(DESIGN)_${mode}_$corner -cell_name $::env(DESIGN) $::env(VIEW_LIB)
