# Buffers along long routed nets, sourced by eco.tcl in its setup stage
#
# In build B4 the routed database carried about 130 signal nets whose route ran more than
# 500 um past their pins' half perimeter, most of them two-pin nets whose registers stand on two
# sides of a table macro: net11045, 460 um from its clkbuf_8 driver to one register, took
# 3,058 um of met1 to met3 around the macro, eleven antenna diodes, and a 2.82 ns slew at ss
# against 1.5 ns (run F7). repair_design cannot see such a route: the extracted parasitics tell
# it that the net breaks its limit, but the resizer then times the repaired net on wire-load
# estimates, so it inserts nothing (0 cells resized, 0 buffers on 48 slew violations in the
# setup stage's first try on E12). The global-route trees that its buffering would follow are
# stale after the ECO reroutes (RSZ-0074).
#
# This step reads the violations on the extracted wires and buffers each such net along its own
# route guides: the guides are joined into a graph, the path from the driver to the worst load
# is cut into parts of at most route_part_um, and a buffer goes at each cut, driving every load
# whose guide path runs through that cut. A driver over its capacitance limit gets its first
# buffer route_stub_um along the path.

set route_part_um 1200.0
set route_stub_um 50.0
set route_buffer_cell sky130_fd_sc_hd__buf_8

# Pins over a slew or capacitance limit on the extracted wires, from the timer's report.
# Every line of the report must parse; a line that does not stops the stage.
proc electrical_violators {slew_floor} {
  set file $::env(BUILD_DIR)/reports/$::env(ECO_STAGE)_electrical_before.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found [dict create]
  set section ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "---*" $line] || [string match "Pin *" $line]} {
      continue
    }
    if {$line eq "max slew"} {
      set section slew
      continue
    }
    if {$line eq "max capacitance"} {
      set section capacitance
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit value slack]} {
      error "long routes: unparsed line in $file: $line"
    }
    if {$section eq ""} {
      error "long routes: violation outside a section in $file: $line"
    }
    # The SRAM address and mask pins have a 0.04 ns Liberty limit and are held to the
    # constraints' 1.5 ns; only slews near that limit count here.
    if {$section eq "slew" && $value < $slew_floor} {
      continue
    }
    dict lappend found $section $pin
  }
  return $found
}

proc box_of {guide} {
  set box [$guide getBox]
  return [list [[$guide getLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc boxes_touch {a b} {
  lassign $a la ax0 ay0 ax1 ay1
  lassign $b lb bx0 by0 bx1 by1
  if {abs($la - $lb) > 1} {
    return 0
  }
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc box_center {box} {
  lassign $box level x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# The guide nearest a pin: one that holds it, else the closest by Manhattan distance.
proc nearest_box {boxes x y} {
  set best -1
  set best_distance 1e30
  for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] level x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0)}]
    if {$dx + $dy < $best_distance} {
      set best_distance [expr {$dx + $dy}]
      set best $i
    }
  }
  return $best
}

# Buffers one net along its guides; returns the number of buffers added.
proc buffer_route {net worst_pin first_stub} {
  global route_part_um route_stub_um route_buffer_cell
  set block [ord::get_db_block]
  set name [$net getName]
  set boxes [lmap guide [$net getGuides] {box_of $guide}]
  set count [llength $boxes]
  if {$count == 0} {
    puts "long routes: $name has no route guides, left as it is"
    return 0
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} {
    puts "long routes: $name has no cell driver, left as it is"
    return 0
  }
  # graph of touching guides, Dijkstra from the driver's guide
  set adjacent [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set adjacent $i {}
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[boxes_touch [lindex $boxes $i] [lindex $boxes $j]]} {
        dict lappend adjacent $i $j
        dict lappend adjacent $j $i
      }
    }
  }
  set centers [lmap box $boxes {box_center $box}]
  lassign [iterm_center $driver] x y
  set source [nearest_box $boxes $x $y]
  set distance [dict create $source 0.0]
  set previous [dict create $source -1]
  set open [list $source]
  set done [dict create]
  while {[llength $open] > 0} {
    set node [lindex $open 0]
    foreach candidate $open {
      if {[dict get $distance $candidate] < [dict get $distance $node]} {
        set node $candidate
      }
    }
    set open [lsearch -all -inline -not -exact $open $node]
    dict set done $node 1
    lassign [lindex $centers $node] nx ny
    foreach next [dict get $adjacent $node] {
      if {[dict exists $done $next]} {
        continue
      }
      lassign [lindex $centers $next] mx my
      set candidate [expr {[dict get $distance $node] + abs($mx - $nx) + abs($my - $ny)}]
      if {![dict exists $distance $next] || $candidate < [dict get $distance $next]} {
        if {![dict exists $distance $next]} {
          lappend open $next
        }
        dict set distance $next $candidate
        dict set previous $next $node
      }
    }
  }
  # each load's guide, and the path to the worst load
  set load_nodes [dict create]
  foreach iterm $loads {
    lassign [iterm_center $iterm] x y
    set node [nearest_box $boxes $x $y]
    if {![dict exists $distance $node]} {
      puts "long routes: $name has guides that do not join its driver to [[$iterm getInst] getName], left as it is"
      return 0
    }
    dict set load_nodes $iterm $node
  }
  set target ""
  foreach iterm $loads {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" eq $worst_pin} {
      set target [dict get $load_nodes $iterm]
    }
  }
  if {$target eq ""} {
    # the driver's own capacitance: the farthest load
    foreach iterm $loads {
      set node [dict get $load_nodes $iterm]
      if {$target eq "" || [dict get $distance $node] > [dict get $distance $target]} {
        set target $node
      }
    }
  }
  set path {}
  for {set node $target} {$node >= 0} {set node [dict get $previous $node]} {
    set path [linsert $path 0 $node]
  }
  set length [expr {[dict get $distance $target] / 1000.0}]
  set parts [expr {int(ceil($length / $route_part_um))}]
  # A net over its limit that runs less than one part gets a buffer at the stub, which then
  # drives the route as it was. In build B9 net10669 ran 1,183 um from a buf_4 into table 0's
  # addr1[2], with 22 antenna diodes beside the pin, and two stages left it whole at 1.611 ns
  # of slew against 1.5 ns (run F14). A cut halfway (E27) gave the pin's half a new met4 route
  # over its antenna ratio, and the stage's antenna repair then stopped with a segmentation
  # fault in its diode placement.
  if {$parts < 2 && $length > 2 * $route_stub_um} {
    set first_stub 1
  }
  set cuts {}
  if {$first_stub && $length > 2 * $route_stub_um} {
    lappend cuts [expr {$route_stub_um * 1000.0}]
  }
  for {set k 1} {$k < $parts} {incr k} {
    lappend cuts [expr {$length * 1000.0 * $k / $parts}]
  }
  if {[llength $cuts] == 0} {
    puts "long routes: $name runs [format %.0f $length] um along its guides, no cut"
    return 0
  }
  # each cut on an edge of the path; a load goes to the last cut that its own path crosses
  set cut_points {}
  set cut_nodes {}
  set step 1
  foreach cut $cuts {
    while {$step < [llength $path] - 1 && [dict get $distance [lindex $path $step]] < $cut} {
      incr step
    }
    set from [lindex $path [expr {$step - 1}]]
    set to [lindex $path $step]
    lassign [lindex $centers $from] x0 y0
    lassign [lindex $centers $to] x1 y1
    set d0 [dict get $distance $from]
    set d1 [dict get $distance $to]
    set t [expr {$d1 > $d0 ? ($cut - $d0) / ($d1 - $d0) : 0.0}]
    set t [expr {min(1.0, max(0.0, $t))}]
    lappend cut_points [list [expr {$x0 + $t * ($x1 - $x0)}] [expr {$y0 + $t * ($y1 - $y0)}]]
    lappend cut_nodes $to
  }
  set assigned [dict create]
  foreach iterm $loads {
    set ancestors [dict create]
    for {set node [dict get $load_nodes $iterm]} {$node >= 0} {set node [dict get $previous $node]} {
      dict set ancestors $node 1
    }
    set last 0
    for {set k 0} {$k < [llength $cut_nodes]} {incr k} {
      if {[dict exists $ancestors [lindex $cut_nodes $k]]} {
        set last [expr {$k + 1}]
      }
    }
    dict lappend assigned $last $iterm
  }
  # buffers from the driver's side: buffer k drives the loads of cuts k and beyond
  set current $net
  set added 0
  for {set k 1} {$k <= [llength $cut_nodes]} {incr k} {
    set pins {}
    dict for {last iterms} $assigned {
      if {$last >= $k} {
        foreach iterm $iterms {
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
    if {[llength $pins] == 0} {
      break
    }
    lassign [lindex $cut_points [expr {$k - 1}]] x y
    set index [incr ::route_buffer_index]
    set made [insert_buffer -buffer_cell $route_buffer_cell -net [get_nets [$current getName]] -load_pins $pins \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name route_buffer_$index -net_name route_net_$index]
    # insert_buffer adds a number to the names it is given and returns the timer's instance.
    set buffer [sta::sta_to_db_inst $made]
    if {$buffer eq "NULL" || $buffer eq ""} {
      error "long routes: insert_buffer made no buffer route_buffer_$index on $name"
    }
    set current [[$buffer findITerm X] getNet]
    if {$current eq "NULL" || [[[$buffer findITerm A] getNet] getName] ne [$net getName] && $k == 1} {
      error "long routes: route_buffer_$index on $name is not connected as asked"
    }
    incr added
  }
  puts "long routes: $name, [format %.0f $length] um along its guides to $worst_pin, $added buffers"
  return $added
}

proc buffer_long_routes {} {
  set block [ord::get_db_block]
  set ::route_buffer_index 0
  set violators [electrical_violators 1.35]
  set worst [dict create]
  set stub [dict create]
  if {[dict exists $violators slew]} {
    foreach pin [dict get $violators slew] {
      set net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] getName]
      if {![dict exists $worst $net]} {
        dict set worst $net $pin
      }
    }
  }
  if {[dict exists $violators capacitance]} {
    foreach pin [dict get $violators capacitance] {
      set net [[sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]] getName]
      dict set stub $net 1
      if {![dict exists $worst $net]} {
        dict set worst $net ""
      }
    }
  }
  set added 0
  dict for {name pin} $worst {
    set net [$block findNet $name]
    if {[$net getSigType] in {CLOCK POWER GROUND}} {
      puts "long routes: $name is a [$net getSigType] net, left as it is"
      continue
    }
    incr added [buffer_route $net $pin [dict exists $stub $name]]
  }
  puts "long routes: [dict size $worst] nets over a limit, $added buffers"
  return $added
}
