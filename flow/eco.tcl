# ECO stage on the routed database: func, shift and capture at ss and ff in one session, so
# that their repairs share one incremental route. Build B4 ran a stage for each mode and a last
# setup stage, each with its own route: 77 to 94 minutes each, four in all (E10 to E13). The
# session loads each mode's constraints as flow/eco_constraints.tcl wrote them, a scene for each
# mode and corner with that corner's extraction of the starting database, and makes the clock
# balance edits that flow/eco_balance.tcl counted with one mode loaded.
set stage $::env(ECO_STAGE)
set start $::env(ECO_START)
set_thread_count $::env(THREADS)
read_liberty $::env(LIB_SLOW)
read_liberty $::env(LIB_FAST)
foreach lib $::env(SRAM_FLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$start.odb
set ::clock_tree_built 1
set block [ord::get_db_block]

# modes and scenes
# The kit's maximum extraction rules go with the slow corner and its minimum rules with the fast
# one, as sign-off takes them (flow/extract.tcl). The SRAMs have only a typical view, which
# both corners share.
set modes {func shift capture}
read_spef -name max $::env(BUILD_DIR)/reports/${start}_max.spef
read_spef -name min $::env(BUILD_DIR)/reports/${start}_min.spef
foreach mode $modes {
  set_mode $mode
  read_sdc $::env(BUILD_DIR)/reports/${stage}_$mode.sdc
  set_propagated_clock [all_clocks]
}
set scenes {}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty [list $::env(LIB_SLOW) {*}$::env(SRAM_FLOW_LIBS)] -spef max
  define_scene ${mode}_fast -mode $mode -liberty [list $::env(LIB_FAST) {*}$::env(SRAM_FLOW_LIBS)] -spef min
  lappend scenes ${mode}_slow ${mode}_fast
}
# The platform's wire estimates, for the nets that the repairs change, go to each scene. Set
# before the scenes exist, they were not sized for them, and the first estimate stopped the
# session (an assertion in the estimator's layer values).
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach scene $scenes {
  foreach line $rc_lines {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      eval "$line -corner $scene"
    }
  }
}
set_dont_use $::env(DONT_USE)

proc report_scenes {} {
  global scenes
  report_worst_slack -max
  report_worst_slack -min
  report_tns -min
  foreach scene $scenes {
    report_checks -scenes $scene -path_delay min_max -format end -group_path_count 1
  }
}
report_scenes

# connections and statuses before the repair
proc connections {} {
  set found [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}
set nets_before [connections]

# signal nets of the cells within a distance of the given ones, in the same or the next rows
proc nets_beside {insts distance} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $distance]
  set row_height [ord::microns_to_dbu 2.72]
  set bin [ord::microns_to_dbu 20.0]
  if {![info exists ::cell_bins]} {
    set ::cell_bins [dict create]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set box [$inst getBBox]
      dict lappend ::cell_bins [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $row_height}]] $inst
    }
  }
  set found [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {[$box yMin] / $row_height}]
    for {set column [expr {([$box xMin] - $reach) / $bin}]} {$column <= ([$box xMax] + $reach) / $bin} {incr column} {
      foreach next_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        if {![dict exists $::cell_bins [list $column $next_row]]} {
          continue
        }
        foreach other [dict get $::cell_bins [list $column $next_row]] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
              dict set found [$net getName] 1
            }
          }
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set found [$net getName] 1
      }
    }
  }
  return [dict keys $found]
}

set statuses [dict create]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# wide rule
# The clock nets lose their wide rule for the whole stage and get it back in the database that
# the stage writes, so that the next stage knows them. Build B8's first stage (E22) wrote them
# without it, and its second stage (E23) found no wide net to keep. The detailed router reroutes
# parts of untouched neighbours, trunks among them, and with the rule in place it left trunk
# nets open while reporting no violation: one in trial E17
# (clock_trunk_smp_1_clock, rerouted as a neighbour) and three in E20 (clock_trunk_fab_0_clock,
# clock_trunk_smp_0_clock and clock_trunk_smp_1_clock, whose wires the stage had kept), which
# sign-off's LVS found (runs F9 and F10). Their wires as routed stay as wide as they are. With
# the rule off, build B7's stage (E21) still left one trunk net open (clock_trunk_fab_1_clock),
# so this is not the whole cure: there the router had dropped the met4 segment between the
# net's two met3-to-met4 vias, on a net whose wires the stage kept (run record build-b7). So after
# each detailed route the stage compares the wire of every kept net that had the rule with the
# wire that it had before; a net that the router reworked loses its wires and is routed again
# whole, with its wide rule, in another pass (route_checked below).
set wide_names [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set wide_names [$net getName] [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
puts "$stage: wide rule taken off [dict size $wide_names] nets"

source flow/wire_shapes.tcl

# wires of the nets that had the wide rule and are not to be routed again
proc kept_wires {names changed} {
  set block [ord::get_db_block]
  set kept [dict create]
  foreach name $names {
    if {[dict exists $changed $name]} {
      continue
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      dict set kept $name [wire_shapes $net]
    }
  }
  return $kept
}

# detailed route; a kept net with the wide rule whose wire the router reworked is routed again
# whole, with the rule, and the database keeps it without the rule as the others
proc route_checked {changed_name route_args} {
  upvar $changed_name changed
  global stage wide_names
  set names [dict keys $wide_names]
  set block [ord::get_db_block]
  set kept [kept_wires $names $changed]
  detailed_route {*}$route_args
  for {set pass 1} {$pass <= 3} {incr pass} {
    set reworked {}
    dict for {name shapes} $kept {
      if {[wire_shapes [$block findNet $name]] ne $shapes} {
        lappend reworked $name
      }
    }
    puts "$stage: the router reworked [llength $reworked] of [dict size $kept] kept wide nets: [lrange $reworked 0 9]"
    if {![llength $reworked]} {
      return
    }
    foreach name $reworked {
      dict set changed $name 1
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net setNonDefaultRule [dict get $wide_names $name]
    }
    set kept [kept_wires $names $changed]
    detailed_route {*}$route_args
    foreach name $reworked {
      [$block findNet $name] setNonDefaultRule NULL
    }
  }
  puts "$stage: the router still reworks kept wide nets after three passes"
}

# nets over an antenna ratio, as check_antennas reports them; a report whose net count differs
# from the command's own count stops the stage
proc antenna_nets {report} {
  set count [check_antennas -report_file $report]
  set names {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} {
      lappend names $name
    }
  }
  close $file
  if {[llength $names] != $count} {
    error "antenna report $report names [llength $names] nets where check_antennas counted $count"
  }
  return $names
}

# A net over a ratio that already has diodes gets no more from the repair (GRT-0243). In run F11
# four nets into table 2's din0 pins kept their ratio through the three rounds of E22 with 63 to
# 88 diodes each: about 770 um of met4 from a repeater 700 um south into a pin whose gate area
# is 0.06 um2 (net15499 at 20,608 against 17,414). Each such net gets a buf_8 beside each gate
# that it drives, outside the macro for a macro pin, so that the long wire ends on 0.74 um2 of
# gate and a short one reaches the pin. The net keeps two of its diodes. Both nets lose their
# wires and get new route guides, and the new cells are legalized with every other cell locked.
# The names of both nets are returned.
set antenna_buffer_cell sky130_fd_sc_hd__buf_8
proc net_has_diodes {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "net_has_diodes: net $name not found"
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      return 1
    }
  }
  return 0
}

proc buffer_antenna_gates {names} {
  global stage antenna_buffer_cell
  set block [ord::get_db_block]
  set new_cells {}
  set rerouted {}
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "buffer_antenna_gates: net $name not found"
    }
    set has_diodes 0
    set gates {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        set has_diodes 1
      } elseif {[$iterm isInputSignal]} {
        lappend gates $iterm
      }
    }
    if {!$has_diodes} {
      continue
    }
    # A clock net keeps its diodes and gets no buffer, which would unbalance its tree.
    set clock_pins [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ? 1 : [continue]}}]
    set tree_net [regexp {^(clknet_|clock_|scan_pad_)} $name]
    if {[$net getSigType] eq "CLOCK" || [llength $clock_pins] || $tree_net || [dict exists $::wide_names $name]} {
      puts "buffer_antenna_gates: $name is a clock net and keeps its diodes"
      continue
    }
    if {![llength $gates]} {
      puts "buffer_antenna_gates: $name drives no gate and is left"
      continue
    }
    # All but the two diodes nearest the first gate go. Rerouting a net with 63 to 88 diode pins
    # left 1,711 violations around them in a trial on E22. With none kept (E23), the long wire
    # up to the new buffer broke the met3 ratio of 400 on the next route (519 on net15502), and
    # each antenna round found nets of the round before.
    set origin [[lindex $gates 0] getBBox]
    set ranked {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        set box [$inst getBBox]
        lappend ranked [list $inst [expr {abs([$box xMin] - [$origin xMin]) + abs([$box yMin] - [$origin yMin])}]]
      }
    }
    foreach entry [lrange [lsort -integer -index 1 $ranked] 2 end] {
      odb::dbInst_destroy [lindex $entry 0]
    }
    lappend rerouted $name
    foreach gate $gates {
      set inst [$gate getInst]
      set box [$gate getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set outline [$inst getBBox]
        set margin [ord::microns_to_dbu 5.0]
        set edges [list bottom [expr {$y - [$outline yMin]}] top [expr {[$outline yMax] - $y}] \
          left [expr {$x - [$outline xMin]}] right [expr {[$outline xMax] - $x}]]
        switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
          bottom { set y [expr {[$outline yMin] - $margin}] }
          top { set y [expr {[$outline yMax] + $margin}] }
          left { set x [expr {[$outline xMin] - $margin}] }
          right { set x [expr {[$outline xMax] + $margin}] }
        }
      }
      set pin_name "[$inst getName]/[[$gate getMTerm] getName]"
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1} {
        error "buffer_antenna_gates: pin $pin_name matched [llength $pin] pins"
      }
      set index [incr ::antenna_buffer_index]
      set inserted [insert_buffer -buffer_cell $antenna_buffer_cell -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${stage}_antenna_buffer_$index -net_name ${stage}_antenna_net_$index]
      set buffer [$block findInst [get_full_name $inserted]]
      if {$buffer eq "NULL"} {
        error "buffer_antenna_gates: buffer ${stage}_antenna_buffer_$index not found"
      }
      lappend new_cells $buffer
      lappend rerouted [[[$buffer findITerm X] getNet] getName]
    }
  }
  if {[llength $new_cells]} {
    set saved {}
    foreach inst [$block getInsts] {
      lappend saved $inst [$inst getPlacementStatus]
      if {$inst ni $new_cells} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach {inst status} $saved {
      $inst setPlacementStatus $status
    }
    foreach name $rerouted {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  global_route -end_incremental -allow_congestion
  return $rerouted
}
set ::antenna_buffer_index 0

# repair
# Only new and resized cells may move: every other cell is locked while they are legalized.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental

# clock balance: the leaves in func, then the domains' scan_clk entries in shift
source flow/clock_balance.tcl
foreach mode {func shift} {
  set edits $::env(BUILD_DIR)/reports/${stage}_balance_$mode.tcl
  if {[file exists $edits]} {
    source $edits
  }
}

# New and resized cells are legalized with every other cell locked. New and resized cells keep
# one site from their neighbours, so that no locked cell's pins lose access to an abutting one.
proc legalize_changed {} {
  global cells_before statuses
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend moved [sta::find_instance $name]
    }
  }
  if {![llength $moved]} {
    return 0
  }
  if {"" in $moved || "NULL" in $moved} {
    error "a new or resized cell is not in the timing graph"
  }
  set_placement_padding -instances $moved -left 1 -right 1
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} {
      $inst setPlacementStatus [dict get $statuses [$inst getName]]
    }
  }
  return [llength $moved]
}

# The balance's pads are placed where the repairs see them. They are inserted at their leaf
# driver's pin, up to six on one spot, and legalizing moved them up to 94 um in build B6's stage
# (E18), after the hold repair had timed them at the driver; trial E17's routed shift hold then
# read -0.067 ns at ff in sign-off (F9) where the repair had left +0.05 ns.
puts "$stage: [legalize_changed] balance cells legalized before the repair"

# Nets whose routes break a slew or capacitance limit are buffered along their own route guides
# (flow/long_routes.tcl), since repair_design leaves them: in build B4, 104 pins over their slew
# limit at ss in F7, on 12 nets routed around table 1.
source flow/long_routes.tcl
buffer_long_routes

# Slew and capacitance on the extracted wires, with test_mode and scan_en free in every mode:
# under a mode's case analysis the resizer leaves the nets that it makes constant alone (build
# B2: scan enable pins at 3.3 ns of slew after extraction). The capacitance margin is 20%: in
# F8 sign-off's extraction put table 0's dout1[11] at 28.2 fF against 27.56 fF, where the stage's
# own extraction had read it under the 10% margin.
set test_values [dict create func {0 0} shift {1 1} capture {1 0}]
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_en}]
}
# Weak buffers stay out of this repair. Its new nets are timed on estimates, and routed they came
# out two to three times as long: in F11 a clkbuf_1 that it had placed drove 141.6 fF against
# 81.49, and in E23 a clkbuf_2 drove 164 fF at 1.36 ns of slew into the AHB read crossing, which
# then missed its 10 ns bound by 0.594 ns.
set weak_buffers {*__clkbuf_1 *__clkbuf_2 *__buf_1 *__buf_2}
set_dont_use $weak_buffers
repair_design -slew_margin 10 -cap_margin 20
unset_dont_use $weak_buffers
foreach mode $modes {
  set_mode $mode
  foreach port {test_mode scan_en} value [dict get $test_values $mode] {
    set_case_analysis $value [get_ports $port]
  }
}
# The setup margin covers what the route takes back: 0.10 ns in B8's first stage (E22) and
# 0.15 ns in its third (E24), where the repair had read +0.10 ns and the route left -0.045 ns.
# A stage that stopped in this repair with RSZ-0074 runs again with sizing and pin swaps alone
# (flow/eco_stage.sh). The other moves judge a net on its global route, and this session holds
# routes only for the nets that it has routed itself: in build B11's third stage with the
# nearest-pad balance (E37) the repair stopped on its first pass ("found route to 1 pins,
# expected 2") at a net that no stage had changed.
set setup_moves {}
if {[info exists ::env(ECO_SETUP_SIZING_ONLY)]} {
  set setup_moves {-skip_buffering -skip_buffer_removal -skip_gate_cloning}
  puts "$stage: setup repair by sizing and pin swaps alone"
}
repair_timing -setup -setup_margin 0.15 -repair_tns 100 {*}$setup_moves
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -repair_tns 100
report_scenes
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "$stage: $added cells added, $resized resized"

if {$added + $resized > 0} {
  legalize_changed
  # A new cell can land beside a locked tie cell inside its padding (DPL-0011 in build B2). The
  # padding guards the tie cell's npc.2 spacing, which sign-off's DRC judges, so the stage logs
  # the cells and goes on. With the tie cells unlocked instead, the router stopped on a flop's
  # reset pin with no access point (DRT-1231).
  if {[catch {check_placement -verbose} message]} {
    puts "$stage: placement check failed ($message), see the cells above"
  }

  # new routes for every net whose pins changed, moved or changed size
  set changed [dict create]
  dict for {name pins} [connections] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  # Only the changed nets, the nets of the cells beside a new or moved one and the reset nets
  # lose their wires. In build B4's setup stage (trial E14) the incremental route stopped three
  # times on a register's reset pin with no access point (DRT-1231), on cells that no edit had
  # touched, until every net on a RESET_B or SET_B pin was routed again as well.
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend touched $inst
    }
    foreach pin {RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
  # A neighbour's net that had the wide rule keeps its wires unless its own pins changed, so
  # that the trunks keep their wide routes.
  set kept_wide 0
  foreach net [nets_beside $touched 5.0] {
    if {![dict exists $changed $net] && [dict exists $wide_names $net]} {
      incr kept_wide
      continue
    }
    dict set changed $net 1
  }
  puts "$stage: $kept_wide neighbour nets with the wide rule keep their wires"
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr signal_nets
    }
  }
  puts "$stage: [dict size $changed] of $signal_nets signal nets to route again"
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # What overflow the incremental route leaves goes to the detailed router. In build B6's stage
  # (E18) its overflow search on 17,216 nets had not ended after 75 minutes on one thread,
  # dropping the wide rule from 50 clock nets on the way (GRT-0273): the balance's pad nets had
  # taken the wide rule of the nets that they cut. Without it on the pads (E20) the route took
  # 129 s at 10 iterations. The search keeps its usual 50, as in trial E17, since the bound was
  # not the cure.
  set grt_start [clock seconds]
  global_route -end_incremental -congestion_iterations 50 -allow_congestion -verbose
  puts "$stage: incremental global route took [expr {[clock seconds] - $grt_start}] s"

  # If the router still stops on a pin, every signal net is routed again, as before B5.
  set route_args [list -output_drc $::env(BUILD_DIR)/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
  set route_start [clock seconds]
  if {[catch {route_checked changed $route_args} message]} {
    puts "$stage: incremental route stopped ($message), every signal net is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  puts "$stage: detailed route took [expr {[clock seconds] - $route_start}] s"
} else {
  global_route -end_incremental
  set changed [dict create]
}

# Antenna rounds on the final wires, whether or not the repair changed a cell: nets that have
# diodes get buffered gates (buffer_antenna_gates), and the repair serves the nets that have none.
set route_args [list -output_drc $::env(BUILD_DIR)/reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
for {set round 1} {$round <= 4} {incr round} {
  set names [antenna_nets $::env(BUILD_DIR)/reports/${stage}_antenna_$round.rpt]
  puts "$stage antenna round $round: [llength $names] nets over a ratio"
  if {![llength $names]} {
    break
  }
  # The repair comes first, on the nets as routed. In E23 it ran after the buffers and stopped
  # the stage with a segmentation fault in its diode placement (setDiodeLoc), on nets that had
  # lost their diodes and wires and that it judged from their new route guides.
  set with_diodes [lmap name $names {expr {[net_has_diodes $name] ? $name : [continue]}}]
  # The repair runs only if some net has no diodes, since it adds none to a net that has them
  # (GRT-0243). In E27 it stopped with the same fault in setDiodeLoc on the only net over a
  # ratio, a new net that long routes had given a buffer and the old net's 22 diodes.
  # The router routes one iteration from detailed routing (GRT-0121).
  if {[llength $with_diodes] < [llength $names]} {
    repair_antennas -iterations 1 -allow_congestion
  }
  set buffered [buffer_antenna_gates $with_diodes]
  puts "$stage antenna round $round: gates buffered, nets routed again: $buffered"
  foreach name $buffered {
    dict set changed $name 1
  }
  route_checked changed $route_args
}
check_antennas
report_design_area

dict for {name rule} $wide_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setNonDefaultRule $rule
  }
}
global_connect
write_db $::env(BUILD_DIR)/$stage.odb
