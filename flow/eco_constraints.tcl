# One mode's constraints for the ECO stage, with every port budget resolved on the routed wires
# The ECO stage times func, shift and capture in one session, a scene for each mode and corner.
# The port budgets count from the mean clock arrival (at_mean_arrival, sourced by each mode's
# file), which reads its arrivals per corner and finds none when several modes are loaded: in a
# trial on build B4's detail route, D5, the ports' hold checks then read -3.39 ns against -0.09
# ns with one mode loaded. So each mode's file is read here alone, on the stage's starting
# database and its extraction, and written again with each budget's reference register pin.
set mode $::env(ECO_CONSTRAINTS_MODE)
set start $::env(ECO_START)
read_db $::env(BUILD_DIR)/$start.odb
source flow/setup.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source flow/extract.tcl
read_corners $start
puts "eco constraints $mode: worst setup slack [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
  worst hold slack [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
write_sdc -digits 4 $::env(BUILD_DIR)/reports/$::env(ECO_STAGE)_$mode.sdc
