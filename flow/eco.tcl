# ECO stages, each on the one before: func, shift, capture, and setup, which repairs func again
# with the func constraints. The func stage's clock balance moves clock edges after its own
# extraction, and in build B3 func ended at -0.46 ns of setup on the combiner's pulse count,
# which neither test-mode stage times.
set stage $::env(ECO_MODE)
set start [dict get {func detail_route shift eco_func capture eco_shift setup eco_capture} $stage]
set mode [dict get {func func shift shift capture capture setup func} $stage]
read_db $::env(BUILD_DIR)/$start.odb
source flow/setup.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# parasitics of the routed wires
# The previous stage's extraction at each corner's rules, as sign-off takes them (the kit's
# maximum rules at the slow corner, its minimum rules at the fast one). Extraction in this
# session would drop the router's patches before the router runs again, so it waits until the
# database is written.
source flow/extract.tcl
read_corners $start
report_worst_slack -max
report_worst_slack -min
report_tns -min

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

# repair
# Only new and resized cells may move: every other cell is locked while they are legalized.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -start_incremental
# clock balance on the extracted wires: leaves in func; in shift the leaves again, on the func
# stage's own wires, and then the domains' scan_clk entries. In build B3 the func stage's balance
# left the hrdata leaves of clk_fab 0.4 to 0.5 ns before the domain's middle (3.74 to 3.84 ns
# against 4.21 ns), the same in every later stage. The nets that its pads and removed pads change have no extracted
# wire until the stage's own extraction; the second pass times them on extracted wires, and the
# shift, capture and setup stages repair hold and setup after it.
source flow/clock_balance.tcl
if {$stage eq "func"} {
  balance_clocks
} elseif {$stage eq "shift"} {
  balance_clocks eco_shift
  balance_shift
}
# The setup stage, the last, first buffers the nets whose routes break a slew or capacitance
# limit along their own route guides (flow/long_routes.tcl), since repair_design leaves them.
# Its setup repair neither buffers nor removes buffers: in build B4 both moves build trees from
# global routes that the ECO reroutes had left stale, and stopped the stage on E12 (RSZ-0074 on
# gen_target[3].u_target_synth.sample_begins for buffering; a crash in stitchTrees for buffer
# removal). Sizing and pin swaps took the same three endpoints from -0.077 ns to +0.092 ns in a
# trial session on E12's extraction. The func, shift and capture stages run as before.
set setup_moves {}
if {$stage eq "setup"} {
  source flow/long_routes.tcl
  buffer_long_routes
  set setup_moves {-skip_buffering -skip_buffer_removal}
}
if {$mode in {func capture}} {
  # slew and capacitance on the extracted wires, which the global-route estimate undercounts on
  # the long port nets and SRAM outputs, then setup on them. Capture repeats it, since its
  # functional pulses time the SRAM read paths with the test-mode constraints.
  repair_design_free $mode -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 {*}$setup_moves
}
repair_timing -hold -hold_margin 0.05 -setup_margin 0.05 -repair_tns 100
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
puts "eco $stage: $added cells added, $resized resized"

if {$added + $resized > 0} {
  # New and resized cells keep one site from their neighbours, so that no locked cell's pins
  # lose access to an abutting one.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
      lappend moved [sta::find_instance $name]
    }
  }
  if {"" in $moved || "NULL" in $moved} {
    error "eco $stage: a new or resized cell is not in the timing graph"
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
  # A new cell can land beside a locked tie cell inside its padding (DPL-0011 in build B2). The
  # padding guards the tie cell's npc.2 spacing, which sign-off's DRC judges, so the stage logs
  # the cells and goes on. With the tie cells unlocked instead, the router stopped on a flop's
  # reset pin with no access point (DRT-1231).
  if {[catch {check_placement -verbose} message]} {
    puts "eco $stage: placement check failed ($message), see the cells above"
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
  foreach net [nets_beside $touched 5.0] {
    dict set changed $net 1
  }
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr signal_nets
    }
  }
  puts "eco $stage: [dict size $changed] of $signal_nets signal nets to route again"
  foreach name [dict keys $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  # If the router still stops on a pin, every signal net is routed again, as before B5.
  set route_args [list -output_drc $::env(BUILD_DIR)/reports/eco_${stage}_drc.rpt -droute_end_iter 64 -verbose 1]
  set route_start [clock seconds]
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "eco $stage: incremental route stopped ($message), every signal net is routed again"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
  puts "eco $stage: detailed route took [expr {[clock seconds] - $route_start}] s"
  for {set round 1} {$round <= 2} {incr round} {
    set violations [check_antennas]
    puts "eco $stage antenna round $round: $violations nets over a ratio"
    if {$violations == 0} {
      break
    }
    # The clock nets' wide rule is lifted while the diodes are routed globally, as in the
    # global-route stage, and put back for the detailed router. In build B4's first func stage
    # (E9) the global router dropped the rule on a target's clock net to ease congestion and
    # then stopped on another net (GRT-0183, heap underflow). The router routes one iteration
    # from detailed routing (GRT-0121).
    set wide_nets {}
    foreach net [$block getNets] {
      set rule [$net getNonDefaultRule]
      if {$rule ne "NULL"} {
        lappend wide_nets [list $net $rule]
        $net setNonDefaultRule NULL
      }
    }
    repair_antennas -iterations 1 -allow_congestion
    foreach entry $wide_nets {
      lassign $entry net rule
      $net setNonDefaultRule $rule
    }
    detailed_route {*}$route_args
  }
} else {
  global_route -end_incremental
}
check_antennas
report_design_area

global_connect
write_db $::env(BUILD_DIR)/eco_$stage.odb

# parasitics for the next stage
extract_corners eco_$stage
read_corners eco_$stage
report_worst_slack -max
report_worst_slack -min
report_tns -min
