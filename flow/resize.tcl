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

# port buffers at their pins
# Global placement left 113 of 181 port buffers more than 100 um from their pins, up to 2.6 mm
# for the scan_out buffers that chain stitching puts beside each chain's last flop. repair_design
# did not buffer those port nets, and after extraction the hrdata and scan_out ports had slews up
# to 3.0 ns at ss against 1.5 ns (build B2). Each buffer moves to its pin, so that the long run
# is an internal net that repair_design buffers; detailed placement legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {__(buf|clkbuf|clkdlybuf4s|dlygate)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set box [$inst getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$box getDY])}]
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > [ord::microns_to_dbu 50]} {
    $inst setLocation $x $y
    incr moved_ports
  }
}
puts "port buffers moved to their pins: $moved_ports"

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
