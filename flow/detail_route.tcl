read_db $::env(BUILD_DIR)/global_route.odb
source flow/setup.tcl

set_routing_layers -signal met1-met4 -clock met3-met4
set route_args [list -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# antennas
# Global routing's repair leaves some nets over a ratio once their real wires exist, so each
# round puts diodes on those and routes them again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over a ratio"
  if {$violations == 0} {
    break
  }
  repair_antennas -iterations 5 -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(BUILD_DIR)/reports/antenna.rpt

write_db $::env(BUILD_DIR)/detail_route.odb

# parasitics for the ECO stages
# Extraction drops the router's patches from the wires in memory, so it comes after the database
# is written.
source flow/extract.tcl
extract_corners detail_route
