read_db $::env(BUILD_DIR)/chains.odb
source flow/setup.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc flow/flow.sdc
set_dont_use $::env(DONT_USE)

# tie cells
# Synthesis leaves one tie cell for each level, whose nets reach every SRAM's masks and unused
# ports across the die with several nanoseconds of slew. Each load gets a tie cell of its own.
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/HI

estimate_parasitics -placement

# slew, capacitance and fanout
repair_design -slew_margin 20 -cap_margin 20

# setup at the slow corner; hold waits for the clock tree
repair_timing -setup -setup_margin 0.1 -repair_tns 100
report_worst_slack -max
report_tns -max
report_design_area

global_connect

write_db $::env(BUILD_DIR)/resize.odb
