# Clock balance on the routed database, sourced by eco_balance.tcl and eco.tcl
# The tree's pads are counted at the clock stage on placement estimates, which miss the detours
# of the long hub branches on met3 and met4: in build B3 a FIFO word branch's hub net read
# 0.25 pF at the clock stage and 0.60 pF at global route, and the branch, padded as early, came
# out 0.8 ns later than the middle of clk_dsp. Here the arrivals come from the extracted wires.
# Each leaf (a buffer or gate whose loads are all registers or macro pins) is timed at the slow
# corner. A branch or leaf pad chain ahead of a late leaf loses pads, and then every leaf that is
# early against its domain's latest leaf gets clkbuf_2 pads ahead of its driver. Removed pads'
# nets and the new pads' nets have no extracted wires until the stage's own extraction.

set balance_pad_cell sky130_fd_sc_hd__clkbuf_2
set balance_pad_delay 0.26
set balance_roots {
  clk_dsp u_clock_controller_dsp.u_mode_mux.u_cell
  clk_smp u_clock_controller_smp.u_mode_mux.u_cell
  clk_fab u_clock_select.u_mode_mux.u_cell
}

# Every edit is also written to ::balance_log as a command that repeats it, so that the ECO
# stage's timing session, which cannot time one mode's clock alone, makes the same edits on the
# same database.
set ::balance_log {}

proc balance_remove_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "clock balance: pad $name not found"
  }
  balance_remove_pad $inst
}

# insert_buffer appends a count to the pad's name. A pad's net takes the wide rule of the net
# that it cuts. The pads stand beside their leaf drivers, up to six in a chain, and in build
# B6's ECO stage (E18) 2,017 such nets with the wide rule sent the incremental global route into
# its overflow search for over 75 minutes, so they lose it.
proc balance_insert {cell load_pin location name net_name} {
  set inserted [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] -location $location \
    -buffer_name $name -net_name $net_name]
  set pad [[ord::get_db_block] findInst [get_full_name $inserted]]
  if {$pad eq "NULL"} {
    error "clock balance: pad $name not found"
  }
  [[$pad findITerm X] getNet] setNonDefaultRule NULL
  lappend ::balance_log [list balance_insert $cell $load_pin $location $name $net_name]
}

proc balance_master {inst} {
  return [[$inst getMaster] getName]
}

proc balance_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# leaves below a root, each with the pads (named clock_pad_* or clock_leaf_pad_*) on its path
# from the root, nearest first
proc balance_leaves {root_name} {
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    error "clock balance: root $root_name not found"
  }
  set leaves {}
  set stack [list [list [[$root findITerm X] getNet] {}]]
  while {[llength $stack]} {
    lassign [lindex $stack end] net pads
    set stack [lrange $stack 0 end-1]
    set children {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [balance_master $inst]
      if {[string match *diode* $master]} {
        continue
      } elseif {[string match *clkbuf* $master]} {
        lappend children [list $inst X]
      } elseif {[string match *dlclkp* $master]} {
        lappend children [list $inst GCLK]
      } else {
        incr sinks
      }
    }
    if {$sinks && ![llength $children]} {
      lappend leaves [list $net $pads]
      continue
    }
    foreach child $children {
      lassign $child inst output
      set below [[$inst findITerm $output] getNet]
      if {[regexp {^clock_(leaf_)?pad_} [$inst getName]]} {
        lappend stack [list $below [concat [list $inst] $pads]]
      } else {
        lappend stack [list $below $pads]
      }
    }
  }
  return $leaves
}

proc balance_median {net} {
  set latencies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match *diode* [balance_master [$iterm getInst]]]} {
      continue
    }
    lappend latencies [get_property [balance_pin $iterm] arrival_max_rise]
  }
  set sorted [lsort -real $latencies]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# a pad leaves the tree: its loads go to its input net
# Where the parasitics are estimated (the global-route stage) the resizer removes the pad, since
# a net destroyed behind the estimator's back makes it refuse every later edit (EST-0104).
proc balance_remove_pad {inst} {
  set block [ord::get_db_block]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  lappend ::balance_log [list balance_remove_named [$inst getName]]
  if {[info exists ::balance_estimated] && $::balance_estimated} {
    set name [$inst getName]
    remove_buffers $name
    if {[$block findInst $name] ne "NULL"} {
      error "clock balance: pad $name not removed"
    }
    return
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Sinks on a net that also feeds clock buffers or gates make no leaf, so no pad reaches them and
# the pads below their net leave them early: in run F11 gen_table[1].u_sine_table.data_0[5]
# shared a level-3 tree buffer's net with nine pad chains and was clk_dsp's earliest sink, at
# 4.190 ns against leaves from 4.672 to 5.131 ns (0.941 ns of skew against 0.6). Such sinks get
# a buffer of their own at their centre, which makes them a leaf that the pads can balance: a
# clkbuf_4 for up to four sinks and a clkbuf_16, as the clock stage's leaves, for more. Sinks
# whose median is within one split delay of the latest leaf are left, since the buffer would make
# them the latest and lift every other leaf.
set balance_split_delay 0.25

proc balance_split {cell load_pins location name net_name} {
  set pins {}
  foreach load_pin $load_pins {
    lappend pins {*}[get_pins $load_pin]
  }
  if {[llength $pins] != [llength $load_pins]} {
    error "clock balance: [llength $load_pins] sink pins of $name matched [llength $pins]"
  }
  set inserted [insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name \
    -net_name $net_name]
  set split [[ord::get_db_block] findInst [get_full_name $inserted]]
  if {$split eq "NULL"} {
    error "clock balance: split buffer $name not found"
  }
  [[$split findITerm X] getNet] setNonDefaultRule NULL
  lappend ::balance_log [list balance_split $cell $load_pins $location $name $net_name]
}

proc balance_split_mixed {root_name tag} {
  global balance_split_delay
  set block [ord::get_db_block]
  set root [$block findInst $root_name]
  if {$root eq "NULL"} {
    error "clock balance: root $root_name not found"
  }
  set latest [tcl::mathfunc::max {*}[lmap leaf [balance_leaves $root_name] {balance_median [lindex $leaf 0]}]]
  set split 0
  set stack [list [[$root findITerm X] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set children {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [balance_master $inst]
      if {[string match *diode* $master]} {
        continue
      } elseif {[string match *clkbuf* $master]} {
        lappend children [[$inst findITerm X] getNet]
      } elseif {[string match *dlclkp* $master]} {
        lappend children [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    lappend stack {*}$children
    if {![llength $sinks] || ![llength $children]} {
      continue
    }
    set latencies [lsort -real [lmap iterm $sinks {get_property [balance_pin $iterm] arrival_max_rise}]]
    set median [lindex $latencies [expr {[llength $latencies] / 2}]]
    if {$median > $latest - $balance_split_delay} {
      puts [format "clock balance: %d sinks of %s at %.3f ns, within a split delay of the latest leaf (%.3f ns), stay" \
        [llength $sinks] [$net getName] $median $latest]
      continue
    }
    set cell [expr {[llength $sinks] <= 4 ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkbuf_16"}]
    set x 0
    set y 0
    set names {}
    foreach iterm $sinks {
      set box [$iterm getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $sinks]}]] [ord::dbu_to_microns [expr {$y / [llength $sinks]}]]]
    balance_split $cell $names $location clock_leaf_split_${tag}_$split clock_leaf_split_${tag}_${split}_clock
    puts [format "clock balance: %d sinks of %s at %.3f ns, which feeds %d clock cells, get a %s" \
      [llength $sinks] [$net getName] $median [llength $children] $cell]
    incr split
  }
  return $split
}

# tag names the pads (clock_leaf_pad_<tag>_N), so that a second balance adds no name twice.
# Early leaves are padded up to the latest leaf, and a leaf within the tolerance of it gains no
# pad. A later ECO stage balances with a tolerance, so that only leaves far from the rest gain
# pads: on build B8's routed database (E22) a balance without one added 330 pads, and one with
# 0.25 ns added 92. A cap holds the target within that much of the leaves' middle. A late
# chain loses the pads by which it stands above the middle, rounded down unless more than
# 1 - rounding of a pad is left over. The ECO stages round to the nearest pad, since pads that
# overshoot stay otherwise: in build B11 five pads added at a record macro's clock pin in E32
# came out 0.14 ns late, 0.19 ns above the middle, and the pin stayed the latest clk_smp sink,
# 0.09 ns after the next leaf, through E33 and E34.
proc balance_clocks {{tag eco} {tolerance 0.0} {cap inf} {rounding 0.25}} {
  global balance_roots balance_pad_cell balance_pad_delay
  set block [ord::get_db_block]
  set added 0
  set removed 0
  set split 0
  dict for {clock root} $balance_roots {
    incr split [balance_split_mixed $root ${tag}_$clock]
    set chain_latencies [dict create]
    # late branches first: a chain of branch pads whose leaves' middle is late loses pads
    set leaves [balance_leaves $root]
    set medians [lmap leaf $leaves {balance_median [lindex $leaf 0]}]
    set sorted [lsort -real $medians]
    set middle [lindex $sorted [expr {[llength $sorted] / 2}]]
    set before_low [lindex $sorted 0]
    set before_high [lindex $sorted end]
    set below [dict create]
    set chains [dict create]
    foreach leaf $leaves latency $medians {
      foreach pad [lindex $leaf 1] {
        if {[string match clock_pad_* [$pad getName]]} {
          dict lappend below [$pad getName] [list [[lindex $leaf 0] getName] $latency]
        }
      }
    }
    dict for {name entries} $below {
      set key [lsort [lmap entry $entries {lindex $entry 0}]]
      dict lappend chains $key $name
      dict set chain_latencies $key [lmap entry $entries {lindex $entry 1}]
    }
    dict for {key names} $chains {
      set latencies [lsort -real [dict get $chain_latencies $key]]
      set branch [lindex $latencies [expr {[llength $latencies] / 2}]]
      set excess [expr {min([llength $names], int(floor(($branch - $middle) / $balance_pad_delay + $rounding)))}]
      foreach name [lrange $names 0 [expr {$excess - 1}]] {
        balance_remove_pad [$block findInst $name]
        incr removed
      }
    }
    # then late leaves: the leaf pads that feed only them go, nearest first
    set leaves [balance_leaves $root]
    set medians [lmap leaf $leaves {balance_median [lindex $leaf 0]}]
    foreach leaf $leaves latency $medians {
      set own {}
      foreach pad [lindex $leaf 1] {
        if {![string match clock_leaf_pad_* [$pad getName]]} {
          break
        }
        lappend own $pad
      }
      set excess [expr {int(floor(($latency - $middle) / $balance_pad_delay + $rounding))}]
      foreach pad [lrange $own 0 [expr {$excess - 1}]] {
        balance_remove_pad $pad
        incr removed
      }
    }
    # then early leaves gain pads against the latest leaf, in up to three rounds
    set target {}
    foreach round {1 2 3} {
      set leaves [balance_leaves $root]
      set medians [lmap leaf $leaves {balance_median [lindex $leaf 0]}]
      if {$target eq ""} {
        set target [expr {min([tcl::mathfunc::max {*}$medians], $middle + $cap)}]
      }
      set round_added 0
      foreach leaf $leaves latency $medians {
        set net [lindex $leaf 0]
        if {$target - $latency < $tolerance} {
          continue
        }
        set pads [expr {int(floor(($target - $latency) / $balance_pad_delay + 0.25))}]
        if {$pads < 1} {
          continue
        }
        set driver [$net getFirstDriverInst]
        set pin [expr {[string match *dlclkp* [balance_master $driver]] ? "CLK" : "A"}]
        set box [[$driver findITerm $pin] getBBox]
        set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        for {set pad 0} {$pad < $pads} {incr pad} {
          balance_insert $balance_pad_cell "[$driver getName]/$pin" $location clock_leaf_pad_${tag}_$added \
            clock_leaf_pad_${tag}_${added}_clock
          incr added
          incr round_added
        }
      }
      set sorted [lsort -real $medians]
      puts [format "clock balance %s round %d: %d leaves from %.3f to %.3f ns, target %.3f, tolerance %.3f, %d pads added" \
        $clock $round [llength $leaves] [lindex $sorted 0] [lindex $sorted end] $target $tolerance $round_added]
      if {!$round_added} {
        break
      }
    }
    puts [format "clock balance %s: leaves from %.3f to %.3f ns before, middle %.3f ns" $clock $before_low $before_high $middle]
  }
  puts "clock balance: $removed pads removed, $added pads added, $split split buffers added"
  return [expr {$added + $removed + $split}]
}

# shift alignment on the routed database
# In shift every register takes scan_clk, which enters each domain at its own mux; the shift hold
# stage aligned the domains' arrival spreads on placement estimates, before the func stage's
# pads. Here the centres of the spreads are taken from the extracted wires and each domain
# whose centre is early gets clkbuf_16 pads ahead of its scan_clk entry, in up to two rounds.
set shift_entries {
  dsp {u_clock_controller_dsp.u_mode_mux.u_cell u_clock_controller_dsp.u_scan_mux.u_cell}
  smp {u_clock_controller_smp.u_mode_mux.u_cell u_clock_controller_smp.u_scan_mux.u_cell}
  fab {u_clock_select.u_mode_mux.u_cell u_clock_select.u_mode_mux.u_cell}
}
set shift_pad_delay 0.22

proc balance_sinks {net} {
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
      set master [balance_master $inst]
      if {[string match *diode* $master]} {
        continue
      } elseif {[string match *dlclkp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks [balance_pin $iterm]
      }
    }
  }
  return $sinks
}

proc balance_shift {{tag eco}} {
  global shift_entries shift_pad_delay
  set block [ord::get_db_block]
  set added 0
  foreach round {1 2} {
    set centres [dict create]
    dict for {domain cells} $shift_entries {
      lassign $cells root entry
      set root_inst [$block findInst $root]
      if {$root_inst eq "NULL"} {
        error "shift balance: root $root not found"
      }
      set arrivals [lmap pin [balance_sinks [[$root_inst findITerm X] getNet]] {get_property $pin arrival_max_rise}]
      set earliest [tcl::mathfunc::min {*}$arrivals]
      set latest [tcl::mathfunc::max {*}$arrivals]
      dict set centres $domain [expr {($earliest + $latest) / 2}]
      puts [format "shift balance round %d: %s %d sinks from %.3f to %.3f ns" $round $domain [llength $arrivals] $earliest $latest]
    }
    set target [tcl::mathfunc::max {*}[dict values $centres]]
    set round_added 0
    dict for {domain centre} $centres {
      set pads [expr {int(round(($target - $centre) / $shift_pad_delay))}]
      set entry [[$block findInst [lindex [dict get $shift_entries $domain] 1]] findITerm A1]
      set box [[$entry getInst] getBBox]
      set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      for {set pad 0} {$pad < $pads} {incr pad} {
        balance_insert sky130_fd_sc_hd__clkbuf_16 "[[$entry getInst] getName]/[[$entry getMTerm] getName]" $location \
          scan_pad_${tag}_${domain}_$added scan_pad_${tag}_${domain}_${added}_clock
        incr added
        incr round_added
      }
    }
    puts "shift balance round $round: target centre [format %.3f $target] ns, $round_added pads added"
    if {!$round_added} {
      break
    }
  }
  return $added
}
