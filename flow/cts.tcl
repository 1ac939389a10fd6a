read_db $::env(BUILD_DIR)/detail_place.odb
source flow/setup.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc constraints/func.sdc
set_dont_use $::env(DONT_USE)

# scan_clk has no clock in func, but its net to the clock selects needs a tree too, and the
# later repair must leave it alone as a clock.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

# clock trees
# The tree builder's dummy loads look for a cell with no layout in this kit (CTS-0118), and its
# insertion-delay balancing strung 50 delay buffers ahead of each clock controller's own flops,
# so both are off. Trunks, taps and the balance between branches are our own.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters

# The tree builder buffers the scan clock ahead of its delay cells, so their dont_touch is lifted
# for the tree alone and set again before any repair.
set delay_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend delay_cells $inst
    $inst setDoNotTouch 0
  }
}
source flow/clock_trunks.tcl
foreach inst $delay_cells {
  $inst setDoNotTouch 1
}

# The trees and their repair use the func constraints alone; shift and capture get their hold
# repair in stages of their own, each with its mode's constraints. With scan_en free, as in the
# flow's own file, scan_clk reached each domain through a different tree and hold repair slowed
# every functional path between domains. The constraints are read again now that the trees
# exist, because port delays count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# repair after the tree
repair_design_free func -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.1 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

global_connect
write_db $::env(BUILD_DIR)/cts.odb
