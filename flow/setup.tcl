set_thread_count $::env(THREADS)

# corners
# The SRAMs have only a typical view, so both corners share it.
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# Design-rule repair with the test controls free
# Under a mode's case analysis the resizer leaves every net that the analysis makes constant
# alone. In build B2 that left the scan_en and test_mode nets unrepaired after the clock gate
# clones moved (scan enable pins up to 1.95 ns at ss at global route, 3.3 ns after extraction),
# so repair_design runs with both ports free and the mode's values are set again after it.
proc repair_design_free {mode args} {
  set values [dict get {func {0 0} shift {1 1} capture {1 0}} $mode]
  set ports [get_ports {test_mode scan_en}]
  unset_case_analysis $ports
  repair_design {*}$args
  foreach port {test_mode scan_en} value $values {
    set_case_analysis $value [get_ports $port]
  }
}
