read_db $::env(BUILD_DIR)/global_route.odb
source flow/setup.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set route_args [list -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas
# The ECO stages repair antennas on the wires that they leave, so this stage only reports them.
# Build B8 ran three rounds of repair here (93, 21 and 14 nets over a ratio, 9 left) for about
# 50 of the stage's 90 minutes, and its ECO stage still found 28 nets after rerouting 10,134
# (E22).
check_antennas -report_file $::env(BUILD_DIR)/reports/antenna.rpt

write_db $::env(BUILD_DIR)/detail_route.odb

# parasitics for the ECO stages
# Extraction drops the router's patches from the wires in memory, so it comes after the database
# is written.
source flow/extract.tcl
extract_corners detail_route
