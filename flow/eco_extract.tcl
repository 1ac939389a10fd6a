# Extraction of an ECO stage's database at each corner's rules, for the stage after it and for
# the stage's own figures in func, with one mode loaded.
set stage $::env(ECO_STAGE)
read_db $::env(BUILD_DIR)/$stage.odb
source flow/setup.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source flow/extract.tcl
extract_corners $stage
read_corners $stage
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
