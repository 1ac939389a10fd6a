# Clock balance for the ECO stage, with one mode's constraints alone
# The ECO stage's timing session loads every mode at once, and there the timer answers no
# question of one mode's arrival at a pin, so the balance is counted here, on the stage's
# starting database and its extraction: the leaves in func, then the domains' scan_clk entries
# in shift on the func balance's database. Each edit is written to
# reports/ECO_STAGE_balance_MODE.tcl, and the timing session makes the same edits on the starting
# database. The func balance's own pad nets have no extracted wires in the shift count; they sit
# beside the leaf drivers that they feed.
set mode $::env(ECO_BALANCE_MODE)
set stage $::env(ECO_STAGE)
set start $::env(ECO_START)
set input [dict get [list func $start shift ${stage}_balance_func] $mode]
read_db $::env(BUILD_DIR)/$input.odb
source flow/setup.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source flow/extract.tcl
read_corners $start

source flow/clock_balance.tcl
# The stage's name tags its cells' names, so that a later stage adds no name twice. The first
# stage pads every early leaf up to the latest, and a later one only the leaves more than
# 0.35 ns early. With 0.25 ns, a third stage on build B8 (E24) padded 182 leaves of a clk_dsp
# spread of 0.296 ns, each by one pad, and routed 2,892 nets again.
if {$mode eq "func"} {
  balance_clocks $stage [expr {$stage eq "eco_1" ? 0.0 : 0.35}] inf 0.5
} else {
  balance_shift $stage
}
set file [open $::env(BUILD_DIR)/reports/${stage}_balance_$mode.tcl w]
puts $file "# clock balance edits of the ECO stage $stage in $mode, written by flow/eco_balance.tcl"
foreach edit $::balance_log {
  puts $file $edit
}
close $file
puts "eco balance $mode: [llength $::balance_log] edits"
if {$mode eq "func"} {
  write_db $::env(BUILD_DIR)/${stage}_balance_func.odb
}
