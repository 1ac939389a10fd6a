# Last electrical misses on the routed database, fixed by name

# Sign-off's extraction can read a net a few femtofarads above the ECO stages' own. In run F19
# an SRAM output pin came out at 28.25 fF against its 27.56 fF limit, where E40's extraction had
# read 28 fF and its repair saw no miss. Its one load was a buf_8 that long routes had put 50 um
# along the route, driving a register and a diode (8 fF, 3.9 ns of setup slack at ss). Each
# listed driver's buffer load is swapped for the named smaller cell in place, and the nets on
# the buffer's pins are routed again.
set trims {
  {gen_table[0].u_sine_table.u_table_ram.u_macro/dout1[24]} sky130_fd_sc_hd__buf_4
}

read_db $::env(BUILD_DIR)/$::env(ECO_LAST).odb
source flow/setup.tcl
read_sdc $::env(BUILD_DIR)/reports/$::env(ECO_LAST)_routed_func.sdc
read_spef -corner slow $::env(BUILD_DIR)/reports/$::env(ECO_LAST)_max.spef
read_spef -corner fast $::env(BUILD_DIR)/reports/$::env(ECO_LAST)_min.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
set block [ord::get_db_block]

# swaps
set touched {}
foreach {pin_name cell} $trims {
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] != 1} {
    error "trim: pin $pin_name matched [llength $pins] pins"
  }
  set net [[sta::sta_to_db_pin $pins] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match "sky130_fd_sc_hd__buf_*" [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "trim: $pin_name drives [llength $buffers] buffers, where one was expected"
  }
  set buffer [lindex $buffers 0]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL" || [[$buffer getMaster] getName] eq $cell} {
    error "trim: [$buffer getName] is already $cell, or $cell is not in the library"
  }
  puts "trim: $pin_name drives [format %.2f [expr {[sta::Net_capacitance [get_nets -of_objects $pins] [sta::find_scene slow] max] * 1e15}]] fF at ss before"
  puts "trim: [$buffer getName] [[$buffer getMaster] getName] -> $cell"
  $buffer swapMaster $master
  foreach iterm [$buffer getITerms] {
    set buffer_net [$iterm getNet]
    if {$buffer_net ne "NULL" && [$buffer_net getSigType] ni {POWER GROUND}} {
      lappend touched $buffer_net
    }
  }
  puts "trim: $pin_name drives [format %.2f [expr {[sta::Net_capacitance [get_nets -of_objects $pins] [sta::find_scene slow] max] * 1e15}]] fF at ss after, on the same wires"
}
report_worst_slack -max
report_worst_slack -min
check_placement

# routes
# As in the ECO stages, the nets with a wide rule lose it for the route, since their neighbours
# were routed without it. With the rule on, the router started from 147 violations over the
# whole die and rerouted net10698, which then broke the met3 side-area ratio (1,683 against
# 400). A wide net's wire must come out as it went in, and no net may break an antenna ratio.
source flow/wire_shapes.tcl
set wide {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend wide $net [$net getNonDefaultRule] [wire_shapes $net]
    $net setNonDefaultRule NULL
  }
}
puts "trim: wide rule taken off [expr {[llength $wide] / 3}] nets"
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(BUILD_DIR)/reports/trim_drc.rpt -droute_end_iter 64 -verbose 1
foreach {net rule shapes} $wide {
  if {[wire_shapes $net] ne $shapes} {
    error "trim: the router reworked wide net [$net getName]"
  }
  $net setNonDefaultRule $rule
}
set antenna_nets [check_antennas -report_file $::env(BUILD_DIR)/reports/trim_antenna.rpt]
if {$antenna_nets} {
  error "trim: $antenna_nets nets over an antenna ratio after the route"
}
global_connect
write_db $::env(BUILD_DIR)/trim.odb
