set mode $::env(MODE)
set corner $::env(CORNER)
set failures 0

proc result {status item detail} {
  puts [format "%-10s %-34s %s" $status $item $detail]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc give_up {item detail} {
  result FAIL $item $detail
  puts "clock report $::mode $::corner: cannot measure"
  exit 1
}

proc ns {value} {
  return [format %.3f $value]
}

# inputs
switch $corner {
  slow { set cell_liberty $::env(LIB_SLOW) }
  typical { set cell_liberty $::env(LIB_TYPICAL) }
  fast { set cell_liberty $::env(LIB_FAST) }
  default { give_up "corner" "CORNER is '$corner', not slow, typical or fast" }
}
set sdc_file constraints/$mode.sdc
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
if {$parasitics ni {placement global_routing}} {
  give_up "parasitics" "PARASITICS is '$parasitics', not placement or global_routing"
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set selftest [expr {[info exists ::env(CLOCK_SELFTEST)] ? $::env(CLOCK_SELFTEST) : ""}]

set missing {}
foreach path [list $::env(CHECK_DB) $cell_liberty {*}$::env(SRAM_FLOW_LIBS) $sdc_file $spef $selftest] {
  if {$path ne "" && ![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing]} {
  give_up "input files" "missing $missing"
}

# one corner
# The SRAMs have only a typical view, which serves both corners.
set_thread_count $::env(THREADS)
define_corners $corner
read_liberty -corner $corner $cell_liberty
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(CHECK_DB)

if {$selftest ne ""} {
  source $selftest
}

# constraints
# The SDC files set their port delays from the mean register arrival once this is set.
set ::clock_tree_built 1
if {[catch {tee -quiet -variable sdc_log "read_sdc $sdc_file"} message]} {
  give_up "constraints $sdc_file" $message
}
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
foreach warning $warnings {
  puts "sdc: $warning"
}
if {[llength $warnings]} {
  give_up "constraints $sdc_file" "warnings while reading: [llength $warnings]"
}
set_propagated_clock [all_clocks]

# parasitics
if {$spef ne ""} {
  set parasitics "SPEF $spef"
  set command [list read_spef $spef]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set command [list estimate_parasitics -$parasitics]
}
if {[catch $command message]} {
  give_up "parasitics" $message
}
# The path iterators below read arrivals without updating timing themselves.
sta::find_timing -full_update

# sink latencies
# Each sink is measured on its late path at its capturing edge. The OCV between sinks is left to
# the timing checks, which also credit the common path, so the skew is the tree's own spread.
set sources [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set sources [get_full_name $source] [get_name $clock]
  }
}

set latencies [dict create]
set sink_pins [dict create]
set unclocked {}
set unread {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  dict set sink_pins $name $pin
  set vertex [lindex [$pin vertices] 0]

  set edge ""
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] eq "setup"} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  if {$edge eq ""} {
    lappend unread "$name (no setup check)"
    continue
  }

  set found [dict create]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    set start [$path start_path]
    if {$start eq "NULL" || ![dict exists $sources [get_full_name [$start pin]]]} {
      lappend unread "$name (path from no clock source)"
      continue
    }
    set clock [dict get $sources [get_full_name [$start pin]]]
    set latency [expr {([$path arrival] - [$start arrival]) * 1e9}]
    if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
      dict set found $clock $latency
    }
  }
  $paths finish
  if {![dict size $found]} {
    lappend unclocked $name
    continue
  }

  # The clock controllers' own flops sit on the PLL net ahead of the output mux and clock only
  # the controller, so they are reported apart from the domain skew.
  set group [expr {[regexp {^u_clock_controller_(dsp|smp)\.} $name] ? "controller" : "domain"}]
  dict for {clock latency} $found {
    dict set latencies $group $clock $name $latency
  }
}

# Each sink's latency, for balancing by hand, when LATENCY_DUMP names a file.
if {[info exists ::env(LATENCY_DUMP)] && $::env(LATENCY_DUMP) ne ""} {
  set dump [open $::env(LATENCY_DUMP) w]
  dict for {group clocks} $latencies {
    dict for {clock pins} $clocks {
      dict for {name latency} $pins {
        puts $dump "$group\t$clock\t$name\t[format %.4f $latency]"
      }
    }
  }
  close $dump
}

# targets
set skew_target 0.6
set insertion_target 3.5
set pll_clocks {clk_dsp clk_smp}

# summary per clock
set summary [dict create]
dict for {group clocks} $latencies {
  dict for {clock pins} $clocks {
    set ranked [lsort -real -stride 2 -index 1 $pins]
    lassign [lrange $ranked 0 1] earliest minimum
    lassign [lrange $ranked end-1 end] latest maximum
    dict set summary $group $clock [list [dict size $pins] $minimum $maximum $earliest $latest]
  }
}

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "clocks in $mode at the $corner corner, $::env(CHECK_DB), parasitics from $parasitics"
puts ""
puts [format "%-10s %6s %8s %8s %8s %10s %12s  %s" clock sinks "min ns" "max ns" "skew ns" "insert ns" "targets ns" result]
foreach clock $clock_names {
  if {![dict exists $summary domain $clock]} continue
  lassign [dict get $summary domain $clock] count minimum maximum
  set skew [expr {$maximum - $minimum}]
  set held [expr {$skew <= $skew_target}]
  set target "[format %.2f $skew_target] / -"
  if {$clock in $pll_clocks} {
    set held [expr {$held && $maximum <= $insertion_target}]
    set target [format "%.2f / %.2f" $skew_target $insertion_target]
  }
  puts [format "%-10s %6d %8s %8s %8s %10s %12s  %s" $clock $count [ns $minimum] [ns $maximum] [ns $skew] [ns $maximum] \
    $target [expr {$held ? "PASS" : "FAIL"}]]
}
if {[dict exists $summary controller]} {
  puts "clock controller flops, outside the domain skew:"
  dict for {clock figures} [dict get $summary controller] {
    lassign $figures count minimum maximum
    puts [format "%-10s %6d %8s %8s %8s %10s" $clock $count [ns $minimum] [ns $maximum] [ns [expr {$maximum - $minimum}]] [ns $maximum]]
  }
}

# worst sinks
puts ""
dict for {group clocks} $summary {
  dict for {clock figures} $clocks {
    lassign $figures count minimum maximum earliest latest
    set label [expr {$group eq "controller" ? "$clock controller" : $clock}]
    puts [format "%-20s earliest %8s %s" $label [ns $minimum] $earliest]
    puts [format "%-20s latest   %8s %s" $label [ns $maximum] $latest]
  }
}
puts ""

# results
foreach clock $clock_names {
  set reached [expr {[dict exists $summary domain $clock] || [dict exists $summary controller $clock]}]
  if {!$reached} {
    result FAIL "$clock sinks" "the clock reaches no register or macro"
    continue
  }
  if {![dict exists $summary domain $clock]} {
    result PASS "$clock sinks" "clock controller flops only"
    continue
  }
  lassign [dict get $summary domain $clock] count minimum maximum earliest latest
  set skew [expr {$maximum - $minimum}]
  result [expr {$skew <= $skew_target ? "PASS" : "FAIL"}] "$clock skew" \
    "[ns $skew] ns over $count sinks (target $skew_target), $earliest to $latest"
  if {$clock in $pll_clocks} {
    result [expr {$maximum <= $insertion_target ? "PASS" : "FAIL"}] "$clock insertion" \
      "[ns $maximum] ns from port $clock (target $insertion_target) at $latest"
  }
}

# A tree that was never built leaves the sinks on the controller muxes and clock gates, so each
# domain must have sinks driven by a buffer or an inverter.
set buffer_masters [dict create]
set treeless {}
set domains [expr {[dict exists $latencies domain] ? [dict get $latencies domain] : {}}]
dict for {clock pins} $domains {
  set buffered 0
  foreach name [dict keys $pins] {
    set net [[sta::sta_to_db_pin [dict get $sink_pins $name]] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} continue
    set master [[[$driver getInst] getMaster] getName]
    if {![dict exists $buffer_masters $master]} {
      set cell [get_lib_cells -quiet */$master]
      dict set buffer_masters $master [expr {[llength $cell] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
    incr buffered [dict get $buffer_masters $master]
  }
  if {!$buffered} {
    lappend treeless $clock
  }
}
if {![dict size $domains]} {
  result FAIL "clock trees" "no clock reaches a register"
} else {
  result [expr {[llength $treeless] ? "FAIL" : "PASS"}] "clock trees" \
    "domains with no buffer at their sinks: [expr {[llength $treeless] ? $treeless : {none}}]"
}

result [expr {[llength $unclocked] ? "FAIL" : "PASS"}] "sinks reached by a clock" \
  "[llength $unclocked] unclocked [lrange $unclocked 0 4]"
set unread [lsort -unique $unread]
result [expr {[llength $unread] ? "FAIL" : "PASS"}] "sink latencies read" \
  "[llength $unread] unread [lrange $unread 0 4]"

if {$mode eq "shift"} {
  set astray {}
  dict for {clock pins} $domains {
    if {$clock ne "scan_clk"} {
      lappend astray {*}[dict keys $pins]
    }
  }
  result [expr {[llength $astray] ? "FAIL" : "PASS"}] "every register on scan_clk" \
    "[llength $astray] on other clocks [lrange $astray 0 4]"
}

if {$failures} {
  puts "clock report $mode $corner: $failures failed"
  exit 1
}
puts "clock report $mode $corner: all held"
