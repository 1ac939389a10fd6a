read_db $::env(BUILD_DIR)/hold_capture.odb
source flow/setup.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

# The trunks' wide rule is lifted for the first route and its repair. With it, every repeater
# that repair_design made sent the incremental router back through its overflow search, and
# repair made no progress in ten minutes.
set wide_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend wide_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}

# routing resources
# met1 loses most to the cells' own pins and rails, so it keeps half its tracks for access.
# With the AHB pins east of the table column (build B4), 0.2 on met3 and met4 left an overflow
# of 151 after layer assignment and 0.15 one of 127, most of it on met3, with the 2D overflow
# where the gaps of the table column open into the east strip.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# wall time of each step, since the stage took 1,516 s in build B8 with no record of where
proc step_done {label} {
  puts "global route stage: $label took [expr {[clock seconds] - $::step_start}] s"
  set ::step_start [clock seconds]
}
set ::step_start [clock seconds]
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(BUILD_DIR)/reports/congestion.rpt
step_done "first route"

# repair on global-route parasitics, then a fresh route
# The incremental router stopped with GRT-0228 (an edge usage of 65535) after repair, so the
# repaired placement is routed again from scratch.
estimate_parasitics -global_routing

# clock balance on the global route's parasitics, ahead of the repair
# The clock stage balances on placement estimates, which miss the routes' detours: in build B6
# the clk_dsp leaves spread from 4.76 to 6.25 ns on D7's extraction, and the ECO stage's balance
# then added 2,017 pads whose route did not end (E18). On B6's global route the leaves read
# 5.10 to 6.12 ns, and each leaf's extracted arrival differed from its global-route estimate by
# 0.15 ns on average, with a spread (standard deviation) of 0.09 ns over 671 leaves. Balanced
# here, the pads are routed with every other net, and the ECO stage's balance is left the
# difference. The same procedure serves the ECO stage (flow/clock_balance.tcl).
# The pads are legalized with the repair's cells. The legalizer must have seen the rows before
# the first pad, or insert_buffer stops in its legal-position search (SIGFPE in pointOffMacro).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -global_routing
source flow/clock_balance.tcl
set balance_estimated 1
# The target stays within 0.3 ns of the leaves' middle. In build B10 the hub branches that cross
# the table column to the east taps took 0.17 to 0.35 ns more on the global route than on the
# placement estimate, clk_dsp's leaves spread from 4.58 to 5.32 ns around a middle of 4.78, and
# padding every leaf up to the latest added 1,634 pads, after which the second route could not
# clear its overflow. The first ECO stage balances on the extracted wires with no cap.
balance_clocks route 0.0 0.3

repair_design_free func -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05 -setup_margin 0.02 -repair_tns 100
detailed_placement
step_done "clock balance and repair"
# Only the trunks get their rule back. The tree builder's own rules (CTS_NDR_*) sat on 626 nets in
# build B10, 450 of them the clock stage's pads' nets, which insert_buffer gives the rule of the
# net it cuts. With them, B10's second route spent its 50 iterations and went on lifting rules
# one net at a time with 50 more each, around the target synthesizers' gated trees, both with
# and without the pads' rules (runs G16 and G17). The first route has no rule at all and ends
# without overflow.
foreach entry $wide_nets {
  lassign $entry net rule
  if {[$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule $rule
  }
}
# With the balance's pads (846 in build B7) this route left an overflow of 120 edges, 101 of
# them on met3 and most along table 0's read face, and the detailed router takes that over.
global_route -congestion_iterations 50 -verbose -allow_congestion \
  -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt
step_done "second route"

# antennas
# The diodes' incremental route can meet congestion that the full route had cleared (GRT-0232),
# so it is allowed here and the detailed router settles it.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
step_done "antenna repair"
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

global_connect
write_db $::env(BUILD_DIR)/global_route.odb
