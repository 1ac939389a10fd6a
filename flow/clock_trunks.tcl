# Clock trunks, taps and branch balancing, sourced by cts.tcl
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set trunk_span 2000.0
set tap_size 600.0
set min_tap_sinks 24
set gates_per_tap 8
set gate_limit 120

proc microns {value} { return [ord::dbu_to_microns $value] }

proc place_near {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name input_net x y} {
  global block clock_buffer
  set inst [odb::dbInst_create $block $clock_buffer $name]
  set output_net [odb::dbNet_create $block ${name}_clock]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  place_near $inst $x $y
  return $output_net
}

proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {[microns [$box xMin]] + [microns [$box getDX]] / 2}] \
    [expr {[microns [$box yMin]] + [microns [$box getDY]] / 2}]]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# an SRAM clock pin's own location, since the macro's middle is hundreds of microns away
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {[$box xMin] + [$box dx] / 2}]] [microns [expr {[$box yMin] + [$box dy] / 2}]]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Sinks in bins of tap_size, with small bins joined to the nearest large one so that no tap
# gets a much shallower leaf tree than its neighbours.
proc bin_sinks {iterms minimum} {
  global tap_size
  if {[llength $iterms] == 0} {
    return {}
  }
  set bins [dict create]
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    dict lappend bins "[expr {int($x / $tap_size)}] [expr {int($y / $tap_size)}]" $iterm
  }
  set large [dict filter $bins script {key members} {expr {[llength $members] >= $minimum}}]
  if {[dict size $large] == 0} {
    return [list [concat {*}[dict values $bins]]]
  }
  dict for {key members} $bins {
    if {[dict exists $large $key]} {
      continue
    }
    lassign [centroid $members] x y
    set best {}
    set best_distance inf
    dict for {large_key large_members} $large {
      lassign [centroid $large_members] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best_distance} {
        set best $large_key
        set best_distance $distance
      }
    }
    dict lappend large $best {*}$members
  }
  return [dict values $large]
}

# Sinks split in halves across their wider spread until each part has at most limit.
proc split_sinks {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set located {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend located [list $iterm $x $y]
  }
  set xs [lmap entry $located {lindex $entry 1}]
  set ys [lmap entry $located {lindex $entry 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set located [lsort -real -index [expr {$spread_x >= $spread_y ? 1 : 2}] $located]
  set half [expr {[llength $located] / 2}]
  set first [lmap entry [lrange $located 0 [expr {$half - 1}]] {lindex $entry 0}]
  set second [lmap entry [lrange $located $half end] {lindex $entry 0}]
  return [concat [split_sinks $first $limit] [split_sinks $second $limit]]
}

# gate clones
# A gate with more than gate_limit registers gets a clone for each further part of them, on
# the same enable and test enable, so that no gated tree is deeper than a tap's. The
# estimator's datapath gate alone had 1,678 registers and set every clk_dsp branch. With a
# limit of 200, a target synthesizer's 319 registers made two parts that wrapped round the
# middle table macro, and one part's four-level tree was clk_dsp's latest leaf in build B10,
# 0.3 ns after the rest, which every other leaf was then padded up to. At 120 each synthesizer
# gets four compact parts.
proc clone_gate {clock_pin} {
  global block gate_limit
  set gate [$clock_pin getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set clock_pins [list $clock_pin]
  if {[llength $sinks] <= $gate_limit} {
    return $clock_pins
  }
  set parts [split_sinks $sinks $gate_limit]
  lassign [centroid [lindex $parts 0]] x y
  place_near $gate $x $y
  set index 1
  foreach part [lrange $parts 1 end] {
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block ${name}_clock]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $clone_net
    }
    lassign [centroid $part] x y
    place_near $clone $x $y
    lappend clock_pins [$clone findITerm CLK]
    incr index
  }
  puts "[$gate getName]: [llength $sinks] registers on [llength $parts] gates"
  return $clock_pins
}

# route of a trunk clear of the macros
# The router cannot take a trunk's wide wire over a macro, whose obstructions cover met1 to
# met4: in build B1 the clk_smp trunk's across segment ran over the east table macro, global
# routing dropped its rule there and the net was left open. The across segment therefore runs
# at the height nearest the registers' median that passes every macro by trunk_clearance, and
# the hub sits at its end. The upright segment must not cross a macro either; it may run in a
# channel between two, such as the one that holds the clk_fab controller.
set trunk_clearance 30.0
set crossing_margin 5.0

proc macro_boxes {margin} {
  global block
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[microns [$box xMin]] - $margin}] \
        [expr {[microns [$box yMin]] - $margin}] \
        [expr {[microns [$box xMax]] + $margin}] \
        [expr {[microns [$box yMax]] + $margin}] [$inst getName]]
    }
  }
  return $boxes
}

proc crossed {x0 y0 x1 y1} {
  global crossing_margin
  set names {}
  foreach box [macro_boxes $crossing_margin] {
    lassign $box left bottom right top name
    if {min($x0, $x1) < $right && max($x0, $x1) > $left && min($y0, $y1) < $top && max($y0, $y1) > $bottom} {
      lappend names $name
    }
  }
  return $names
}

proc clear_height {domain start_x start_y hub_x hub_y} {
  global trunk_clearance
  set best $hub_y
  if {[llength [crossed $start_x $hub_y $hub_x $hub_y]] > 0} {
    set best {}
    set candidates {}
    foreach box [macro_boxes $trunk_clearance] {
      lappend candidates [lindex $box 1] [lindex $box 3]
    }
    foreach y [lsort -real $candidates] {
      if {[llength [crossed $start_x $y $hub_x $y]] == 0 &&
          ($best eq {} || abs($y - $hub_y) < abs($best - $hub_y))} {
        set best $y
      }
    }
    if {$best eq {}} {
      error "$domain trunk: no height clear of the macros between x $start_x and $hub_x"
    }
    puts [format "%s trunk: across segment moved from y %.0f to %.0f, clear of %s" $domain $hub_y $best \
      [crossed $start_x $hub_y $hub_x $hub_y]]
  }
  set blocking [crossed $start_x $start_y $start_x $best]
  if {[llength $blocking] > 0} {
    error "$domain trunk: upright segment at x $start_x crosses $blocking"
  }
  return $best
}

# trunk of one clock
# From the controller's output mux, repeaters run along a fixed L-shaped route, first upright
# on met4 and then across on met3, to a hub at the median of the clock's registers. The hub
# drives one tap for each bin of ungated registers, one for each bin of clock gates and one at
# each SRAM macro's clock pins.
# An SRAM clock pin joined to a register bin stretched that bin's leaf tree over the die: in
# build B9 the tap of 202 clk_smp registers, all within 320 by 190 um beside the hub, also took
# four record macros 1,360 um apart, so the tree builder put its root 450 um away at their
# middle, its first stages drove 0.38 and 0.31 pF, and the registers' clock came 1.0 ns later
# than a compact bin's. Branch balancing then padded the other clk_smp tap by 1.3 ns up to it,
# and clk_smp's insertion at ss went from 4.83 ns (F13) to 5.73 ns (F15). A macro tap drives its
# macro's pins directly and is padded like any other branch.
proc build_trunk {domain root_inst_name} {
  global block trunk_span min_tap_sinks gates_per_tap
  set root [$block findInst $root_inst_name]
  if {$root eq "NULL"} {
    error "clock root $root_inst_name not found"
  }
  set root_net [[$root findITerm X] getNet]
  set gates {}
  set ungated {}
  set macro_pins [dict create]
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match *dlclkp* $master]} {
      lappend gates {*}[clone_gate $iterm]
    } elseif {[string match sky130_sram_* $master]} {
      dict lappend macro_pins [[$iterm getInst] getName] $iterm
    } else {
      lappend ungated $iterm
    }
  }
  set xs {}
  set ys {}
  foreach iterm $ungated {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  foreach gate $gates {
    foreach iterm [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set hub_x [median $xs]
  set hub_y [median $ys]
  lassign [iterm_location [$root findITerm X]] start_x start_y
  set hub_y [clear_height $domain $start_x $start_y $hub_x $hub_y]

  foreach iterm [concat $gates $ungated {*}[dict values $macro_pins]] {
    $iterm disconnect
  }

  # repeaters
  set points [list [list $start_x $start_y]]
  set length [expr {abs($hub_y - $start_y) + abs($hub_x - $start_x)}]
  set stages [expr {max(1, int(ceil($length / $trunk_span)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set travelled [expr {$length * $stage / $stages}]
    set upright [expr {abs($hub_y - $start_y)}]
    if {$travelled <= $upright} {
      set y [expr {$start_y + ($hub_y > $start_y ? 1 : -1) * $travelled}]
      lappend points [list $start_x $y]
    } else {
      set x [expr {$start_x + ($hub_x > $start_x ? 1 : -1) * ($travelled - $upright)}]
      lappend points [list $x $hub_y]
    }
  }
  set net $root_net
  set trunk_nets [list $root_net]
  set index 0
  foreach point $points {
    lassign $point x y
    set net [add_buffer "clock_trunk_${domain}_$index" $net $x $y]
    lappend trunk_nets $net
    incr index
  }
  set hub_net $net

  # taps
  # Each tap sits at the centroid of its bin and each gate tap beside its gates. The hub is a
  # row of buffers at the trunk's end, each driving two taps in one direction, since one
  # buffer for every tap met 1.25 pF and gave a 1.8 ns slew. A bin's gates are split in halves
  # across their wider spread, as a gate's registers are, so that each gate tap drives near
  # neighbours. Taken eight at a time in diagonal order, one tap of build B10 drove gates over
  # 650 by 460 um, at a 0.5 ns slew.
  set heads {}
  foreach members [bin_sinks $ungated $min_tap_sinks] {
    lappend heads [list tap $members]
  }
  foreach members [bin_sinks $gates 1] {
    foreach part [split_sinks $members $gates_per_tap] {
      lappend heads [list gate_tap $part]
    }
  }
  dict for {macro members} $macro_pins {
    lappend heads [list macro_tap $members]
  }
  set placed {}
  foreach head $heads {
    lassign $head kind members
    if {$kind eq "macro_tap"} {
      set xs [lmap iterm $members {lindex [pin_location $iterm] 0}]
      set ys [lmap iterm $members {lindex [pin_location $iterm] 1}]
      set x [expr {[tcl::mathfunc::min {*}$xs] / 2.0 + [tcl::mathfunc::max {*}$xs] / 2.0}]
      set y [expr {[tcl::mathfunc::min {*}$ys] / 2.0 + [tcl::mathfunc::max {*}$ys] / 2.0}]
    } else {
      lassign [centroid $members] x y
    }
    lappend placed [list [expr {atan2($y - $hub_y, $x - $hub_x)}] $kind $members $x $y]
  }
  # The macro taps hang from a hub buffer of their own, in pairs one stage further down, so that
  # the hub net keeps the register branches' load. On build B9's placement, sharing hub buffers
  # with pins up to 2 mm away slowed the register taps beside them by up to 0.4 ns, and five
  # more hub buffers on the hub net slowed every branch by 0.07 ns.
  set register_heads [lsort -real -index 0 [lsearch -all -inline -not -index 1 $placed macro_tap]]
  set macro_heads [lsort -real -index 0 [lsearch -all -inline -index 1 $placed macro_tap]]
  set tap_nets {}
  set gate_tap_nets {}
  set macro_tap_nets {}
  set tap_index 0
  set group_size 2
  set hub_groups {}
  for {set first 0} {$first < [llength $register_heads]} {incr first $group_size} {
    lappend hub_groups $hub_net [lrange $register_heads $first [expr {$first + $group_size - 1}]]
  }
  if {[llength $macro_heads]} {
    set macro_hub_net [add_buffer "clock_macro_hub_${domain}" $hub_net $hub_x $hub_y]
    for {set first 0} {$first < [llength $macro_heads]} {incr first $group_size} {
      lappend hub_groups $macro_hub_net [lrange $macro_heads $first [expr {$first + $group_size - 1}]]
    }
  }
  set group 0
  foreach {hub_input heads_here} $hub_groups {
    set hub_branch [add_buffer "clock_hub_${domain}_$group" $hub_input $hub_x $hub_y]
    incr group
    foreach entry $heads_here {
      lassign $entry angle kind members x y
      set tap_net [add_buffer "clock_${kind}_${domain}_$tap_index" $hub_branch $x $y]
      foreach iterm $members {
        $iterm connect $tap_net
      }
      if {$kind eq "tap"} {
        lappend tap_nets $tap_net
      } elseif {$kind eq "macro_tap"} {
        lappend macro_tap_nets $tap_net
      } else {
        lappend gate_tap_nets $tap_net
      }
      incr tap_index
    }
  }
  set gated_nets {}
  foreach gate $gates {
    lappend gated_nets [[[$gate getInst] findITerm GCLK] getNet]
  }
  puts [format "%s trunk: %d repeaters to hub at (%.0f, %.0f), %d taps for %d registers, %d gate taps for %d gates, %d macro taps" \
    $domain [llength $points] $hub_x $hub_y [llength $tap_nets] [llength $ungated] [llength $gate_tap_nets] [llength $gates] \
    [llength $macro_tap_nets]]
  return [dict create trunk $trunk_nets taps $tap_nets gate_taps $gate_tap_nets gated $gated_nets macro_taps $macro_tap_nets]
}

# clock controllers under the PLL pins
# Each controller's cells go in the rows just below its PLL pin, so that the PLL net is a few
# microns long and the trunk starts at the pin.
foreach {domain pin} {dsp clk_dsp smp clk_smp} {
  set box [[$block findBTerm $pin] getBBox]
  set pin_x [microns [$box xMin]]
  set pin_y [microns [$box yMin]]
  set index 0
  foreach inst [$block getInsts] {
    if {[string match "u_clock_controller_${domain}.*" [$inst getName]]} {
      place_near $inst [expr {$pin_x - 15 + ($index % 3) * 10}] [expr {$pin_y - 10 - ($index / 3) * 2.72}]
      incr index
    }
  }

  # port buffer
  # The controller's own flops and its mode mux take the PLL clock through one buffer at the
  # pin, so that no register hangs on the port net.
  set port_net [[$block findBTerm $pin] getNet]
  set loads [$port_net getITerms]
  foreach iterm $loads {
    $iterm disconnect
  }
  set buffered [add_buffer clock_port_$domain $port_net $pin_x [expr {$pin_y - 5}]]
  foreach iterm $loads {
    $iterm connect $buffered
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# trunks
set trees [dict create]
dict set trees dsp [build_trunk dsp u_clock_controller_dsp.u_mode_mux.u_cell]
dict set trees smp [build_trunk smp u_clock_controller_smp.u_mode_mux.u_cell]
dict set trees fab [build_trunk fab u_clock_select.u_mode_mux.u_cell]

# The trunk nets get double width and spacing on met3 and met4. The hub's branches do not: with
# the rule they overflowed global routing where they cross the macros' pin rows.
create_ndr -name clock_trunk -spacing {met3:met4 *2} -width {met3:met4 *2}
dict for {domain tree} $trees {
  foreach net [dict get $tree trunk] {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# leaf trees
# A gate tap drives its gates directly, with no tree of its own, and every gate is the kit's
# strongest latch gate, so that a gated branch is only one stage deeper than a plain one.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_1"} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  }
}
set leaf_nets {clk_fab scan_clk}
dict for {domain tree} $trees {
  foreach net [concat [dict get $tree taps] [dict get $tree gated]] {
    lappend leaf_nets [$net getName]
  }
}
# The names go as one plain string, since the builder would keep a list's braces.
clock_tree_synthesis -clk_nets [join $leaf_nets] -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_insertion_delay

# wide leaves
# A gated tree with few registers can end in a leaf that spans more than 1 mm, such as the AHB
# read data registers split between the pins and the host logic, whose edges then took 1.7 ns
# after global routing. Such a leaf is replaced by one buffer for each part of its registers
# within leaf_span, all fed from the net ahead of it. In sign-off run F8 the async FIFO's word
# leaves, clkbuf_16 with 15 to 22 registers over 275 to 320 um, gave their registers 150 to
# 156 ps of clock slew at the typical corner against 150 ps, so the span is 260 um.
set leaf_span 260.0

proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc split_wide {iterms limit} {
  if {[llength $iterms] < 2 || [span $iterms] <= $limit} {
    return [list $iterms]
  }
  set parts [split_sinks $iterms [expr {([llength $iterms] + 1) / 2}]]
  return [concat [split_wide [lindex $parts 0] $limit] [split_wide [lindex $parts 1] $limit]]
}

set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set leaf [[$net getFirstOutput] getInst]
  if {![string match clkbuf_* [$leaf getName]]} {
    continue
  }
  # An SRAM clock pin on the leaf does not keep its registers from being split: it stays on the
  # leaf buffer, which then drives that pin alone. In build B4 a leaf that also held table 0's
  # clk0 was left whole, and its six registers, 430 um apart once the SRAM clock pins section
  # had moved clk0 to a buffer of its own, reached 230 ps of clock slew at tt (run F7).
  set loads {}
  set macro_pins {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sky130_sram* $master]} {
      lappend macro_pins $iterm
      continue
    }
    if {[regexp {clkbuf|dlclkp} $master]} {
      set registers_only 0
    }
    lappend loads $iterm
  }
  if {!$registers_only || [llength $loads] == 0} {
    continue
  }
  # A leaf is also replaced when its buffer stands far from its registers: the tree builder
  # placed the AHB response gate's level-2 buffer 760 um from its eleven read data registers
  # (build B2), and their clock took 0.83 ns of wire and a 1.6 ns slew at ss.
  lassign [centroid $loads] load_x load_y
  lassign [iterm_location [$leaf findITerm X]] leaf_x leaf_y
  set offset [expr {abs($leaf_x - $load_x) + abs($leaf_y - $load_y)}]
  if {([llength $loads] > 1 && [span $loads] > $leaf_span) || $offset > $leaf_span / 2} {
    lappend wide [list $leaf $loads $macro_pins]
  }
}
set split_count 0
set kept_leaves 0
foreach entry $wide {
  lassign $entry leaf loads macro_pins
  set parent [[$leaf findITerm A] getNet]
  set leaf_net [[$leaf findITerm X] getNet]
  foreach part [split_wide $loads $leaf_span] {
    lassign [centroid $part] x y
    foreach iterm $part {
      $iterm disconnect
    }
    set part_net [add_buffer clock_split_$split_count $parent $x $y]
    foreach iterm $part {
      $iterm connect $part_net
    }
    incr split_count
  }
  if {[llength $macro_pins] > 0} {
    # the kept buffer moves to its SRAM clock pins, where the SRAM clock pins section below
    # would have put a buffer of their own
    set sum_x 0
    set sum_y 0
    foreach iterm $macro_pins {
      set box [$iterm getBBox]
      incr sum_x [expr {[$box xMin] + [$box dx] / 2}]
      incr sum_y [expr {[$box yMin] + [$box dy] / 2}]
    }
    $leaf setLocation [expr {$sum_x / [llength $macro_pins]}] [expr {$sum_y / [llength $macro_pins]}]
    incr kept_leaves
  } else {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
}
puts "wide leaves: [llength $wide] replaced by $split_count buffers; $kept_leaves leaf buffers kept for SRAM clock pins alone"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# SRAM clock pins
# An SRAM clock pin that shares its leaf with registers gets a buffer of its own at the pin: the
# pin's load and the wire along the macro edge gave that leaf's registers up to 0.7 ns of slew
# at the typical corner. The buffer then takes its input from the leaf's net or from the net
# ahead of the leaf buffer, whichever puts the macro nearer the median of the leaf's registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_buffers 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    if {[llength [[$iterm getNet] getITerms]] <= 2 || ![string match clkbuf_* [$leaf getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {[$box xMin] + [$box dx] / 2}]]
    set y [microns [expr {[$box yMin] + [$box dy] / 2}]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins [$inst getName]/$pin] \
      -location [list $x $y] -buffer_name clock_macro_$macro_buffers -net_name clock_macro_${macro_buffers}_clock
    incr macro_buffers
    set registers {}
    foreach load [[[$leaf findITerm X] getNet] getITerms] {
      if {![$load isOutputSignal] && ![string match *clkbuf* [[[$load getInst] getMaster] getName]]} {
        lappend registers [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] arrival_max_rise]
      }
    }
    if {![llength $registers]} {
      continue
    }
    set reference [median $registers]
    set leaf_in [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
    set leaf_out [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
    set kept [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
    set moved [expr {$kept - ($leaf_out - $leaf_in)}]
    set ahead [expr {abs($moved - $reference) < abs($kept - $reference)}]
    puts [format "%s/%s: leaf registers at %.3f ns, macro %.3f ns on the leaf, %.3f ahead of it%s" [$inst getName] $pin \
      $reference $kept $moved [expr {$ahead ? ", taken ahead" : ""}]]
    if {$ahead} {
      set input [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
      $input disconnect
      $input connect [[$leaf findITerm A] getNet]
    }
  }
}
puts "SRAM clock pins: $macro_buffers buffers"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# branch balancing
# Every tap and every gated branch is timed from its trunk at the slow corner, and each branch
# whose median register is early gets clock buffers ahead of its tap or gate, one for each
# pad_delay it lacks. Two rounds settle what the first round's estimate leaves.
set pad_delay 0.33
set pad_threshold 0.12

proc sink_latencies {net} {
  set latencies {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match *clkbuf* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend latencies [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
      }
    }
  }
  return $latencies
}

proc branches {tree} {
  set found {}
  foreach net [concat [dict get $tree taps] [dict get $tree macro_taps]] {
    lappend found [list [$net getFirstDriverInst] $net]
  }
  foreach net [dict get $tree gated] {
    lappend found [list [$net getFirstDriverInst] $net]
  }
  return $found
}

# A macro tap is one buffer at its pins, whose pads can overshoot by half a pad, so the targets
# come from register branches and leaves alone, and a macro tap's pads approach the target from
# below, as a leaf's do.
proc register_branch {tree net} {
  return [expr {[lsearch -exact [dict get $tree macro_taps] $net] < 0}]
}

set_propagated_clock [all_clocks]
set pad_count 0
foreach round {1 2} {
  estimate_parasitics -placement
  dict for {domain tree} $trees {
    set medians {}
    set register_medians {}
    foreach branch [branches $tree] {
      lassign $branch head net
      set latency [median [sink_latencies $net]]
      lappend medians [list $head $latency [register_branch $tree $net]]
      if {[register_branch $tree $net]} {
        lappend register_medians $latency
      }
    }
    set target [tcl::mathfunc::max {*}$register_medians]
    foreach entry $medians {
      lassign $entry head latency registers
      set lack [expr {$target - $latency}]
      if {$registers} {
        set pads [expr {int(round($lack / $pad_delay))}]
      } else {
        set pads [expr {int(floor($lack / $pad_delay + 0.25))}]
      }
      if {$lack < $pad_threshold || $pads < 1} {
        continue
      }
      set input [$head findITerm [expr {[string match *dlclkp* [[$head getMaster] getName]] ? "CLK" : "A"}]]
      lassign [iterm_location $input] x y
      for {set pad 0} {$pad < $pads} {incr pad} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
          -load_pins [get_pins "[$head getName]/[[$input getMTerm] getName]"] \
          -location [list $x $y] -buffer_name clock_pad_${domain}_$pad_count -net_name clock_pad_${domain}_${pad_count}_clock
        incr pad_count
      }
    }
    puts [format "%s round %d: branch target %.2f ns, %d pads so far" $domain $round $target $pad_count]
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
}

# SRAM clock pins against their branch
# The tree builder gives a macro pin far from its tap's registers a leaf of its own, a level
# shallower than theirs, which left two record macros 0.6 ns early. Each macro pin that is early
# against the median of its branch gets pads of its own.
set macro_pad_delay 0.25
set macro_pads 0
estimate_parasitics -placement
dict for {domain tree} $trees {
  foreach branch [branches $tree] {
    lassign $branch head net
    set reference [median [sink_latencies $net]]
    set nets [list $net]
    while {[llength $nets]} {
      set current [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *clkbuf* $master]} {
          lappend nets [[$inst findITerm X] getNet]
          continue
        }
        if {![string match sky130_sram_* $master]} {
          continue
        }
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set pads [expr {int(round(($reference - [get_property $pin arrival_max_rise]) / $macro_pad_delay))}]
        set box [$iterm getBBox]
        set location [list [microns [$box xMin]] [microns [$box yMin]]]
        for {set pad 0} {$pad < $pads} {incr pad} {
          insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin -location $location \
            -buffer_name clock_macro_pad_$macro_pads -net_name clock_macro_pad_${macro_pads}_clock
          incr macro_pads
        }
      }
    }
  }
}
puts "SRAM clock pins: $macro_pads pads against their branches"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# leaf balancing
# Branch pads balance each branch's median register, so the leaves inside a branch still spread:
# build B2 had clk_dsp registers from 4.22 to 5.05 ns at ss after sign-off extraction, with the
# middle nine tenths within 0.49 ns. Each leaf (a buffer or gate whose loads are all registers or
# macro pins) whose median register is earlier than its domain's latest leaf median by at least
# three quarters of a pad gets small pads ahead of its driver. The target is set in the first
# round and kept, and the count is rounded down a quarter pad, so that a leaf approaches the
# target from below; three rounds settle what legalization changes. A clkbuf_2 pad measured
# 0.16 to 0.49 ns at ss on build B2's tree, 0.26 ns at the median; counting 0.2 ns a pad
# overshot, and a target taken again each round crept up 0.1 ns a round.
set leaf_pad_cell sky130_fd_sc_hd__clkbuf_2
set leaf_pad_delay 0.26

proc leaf_nets {tree} {
  set leaves {}
  set nets [concat [dict get $tree taps] [dict get $tree macro_taps] [dict get $tree gated]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *diode* $master]} {
        continue
      } elseif {[string match *clkbuf* $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
        incr buffers
      } elseif {[string match *dlclkp* $master]} {
        incr buffers
      } else {
        incr registers
      }
    }
    if {$registers && !$buffers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_latencies {net} {
  set latencies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend latencies [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }
  return $latencies
}

set leaf_pads 0
set leaf_targets [dict create]
foreach round {1 2 3} {
  estimate_parasitics -placement
  set added 0
  dict for {domain tree} $trees {
    set medians {}
    set register_values {}
    foreach net [leaf_nets $tree] {
      set latency [median [leaf_latencies $net]]
      lappend medians [list $net $latency]
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match sky130_sram_* [[[$iterm getInst] getMaster] getName]]} {
          lappend register_values $latency
          break
        }
      }
    }
    set values [lmap entry $medians {lindex $entry 1}]
    if {$round == 1} {
      dict set leaf_targets $domain [tcl::mathfunc::max {*}$register_values]
    }
    set target [dict get $leaf_targets $domain]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    foreach entry $medians {
      lassign $entry net latency
      set pads [expr {int(floor(($target - $latency) / $leaf_pad_delay + 0.25))}]
      if {$pads < 1} {
        continue
      }
      set driver [$net getFirstDriverInst]
      set input [$driver findITerm [expr {[string match *dlclkp* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      lassign [iterm_location $input] x y
      for {set pad 0} {$pad < $pads} {incr pad} {
        insert_buffer -buffer_cell $leaf_pad_cell -load_pins [get_pins "[$driver getName]/[[$input getMTerm] getName]"] \
          -location [list $x $y] -buffer_name clock_leaf_pad_$leaf_pads -net_name clock_leaf_pad_${leaf_pads}_clock
        incr leaf_pads
        incr added
      }
    }
    puts [format "%s leaf round %d: %d leaves, medians from %.3f to %.3f ns, target %.3f ns, %d pads so far" \
      $domain $round [llength $medians] $earliest $latest $target $leaf_pads]
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  if {!$added} {
    break
  }
}
