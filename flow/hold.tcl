set mode $::env(HOLD_MODE)
read_db $::env(BUILD_DIR)/[dict get {shift cts capture hold_shift} $mode].odb
source flow/setup.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Register and macro clock pins below a net, through buffers and clock gates.
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *diode* $master]} {
        continue
      } elseif {[string match *dlclkp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks [pin_of $iterm]
      }
    }
  }
  return $sinks
}

# shift balance
# In shift every register takes scan_clk, which enters each domain at a different mux: the
# controllers' scan muxes under the PLL pins, and the fabric's clock select through its delay
# line. Pads ahead of each entry bring the domains' spreads to a common centre.
if {$mode eq "shift"} {
  set domains {
    dsp {u_clock_controller_dsp.u_mode_mux.u_cell u_clock_controller_dsp.u_scan_mux.u_cell}
    smp {u_clock_controller_smp.u_mode_mux.u_cell u_clock_controller_smp.u_scan_mux.u_cell}
    fab {u_clock_select.u_mode_mux.u_cell u_clock_select.u_mode_mux.u_cell}
  }
  set sinks [dict create]
  dict for {domain cells} $domains {
    lassign $cells root entry
    dict set sinks $domain [clock_sinks [[[$block findInst $root] findITerm X] getNet]]
  }
  set pad_delay 0.22
  set pad_count 0
  foreach round {1 2 3} {
    estimate_parasitics -placement
    set centres [dict create]
    dict for {domain pins} $sinks {
      set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      dict set centres $domain [expr {($earliest + $latest) / 2}]
      puts [format "shift round %d: %s %d sinks from %.3f to %.3f ns" $round $domain [llength $pins] $earliest $latest]
    }
    set target [tcl::mathfunc::max {*}[dict values $centres]]
    set added 0
    dict for {domain centre} $centres {
      set pads [expr {int(round(($target - $centre) / $pad_delay))}]
      if {$pads < 1} {
        continue
      }
      set entry [[$block findInst [lindex [dict get $domains $domain] 1]] findITerm A1]
      set box [[$entry getInst] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      for {set pad 0} {$pad < $pads} {incr pad} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [pin_of $entry] -location $location \
          -buffer_name scan_pad_${domain}_$pad_count -net_name scan_pad_${domain}_${pad_count}_clock
        incr pad_count
        incr added
      }
    }
    puts "shift round $round: target centre [format %.3f $target] ns, $added pads added, $pad_count in all"
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    if {!$added} {
      break
    }
  }
}

# hold in this mode
# Setup is guarded here in this mode only; global routing repairs setup in func again.
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -repair_tns 100
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area

global_connect
write_db $::env(BUILD_DIR)/hold_$mode.odb
