read_db $::env(CHECK_DB)
source flow/setup.tcl
read_sdc $::env(SDC_FUNC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {status item detail} {
  puts [format "%-10s %-34s %s" $status $item $detail]
  if {$status eq "FAIL"} {
    incr ::failures
  }
}

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc overlap {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die xMax]
set die_height [$die yMax]

# keep-out
set keepout_size [ord::microns_to_dbu 300]
set kx1 [expr {$die_width - $keepout_size}]
set ky1 [expr {$die_height - $keepout_size}]
set kx2 $die_width
set ky2 $die_height

# starting utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set keepout_in_core [expr {double(min($kx2, [$core xMax]) - max($kx1, [$core xMin])) * (min($ky2, [$core yMax]) - max($ky1, [$core yMin]))}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
set utilization_target 45.0
set utilization_tolerance 3.0
result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? "PASS" : "FAIL"}] \
  "starting utilization" [format "%.1f%% (target %.0f +- %.0f), cells and taps %.0f um2, macros %.0f um2, die %s x %s um" \
  $utilization $utilization_target $utilization_tolerance [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [um $die_width] [um $die_height]]
set aspect [expr {double($die_width) / $die_height}]
result [expr {abs($aspect - 1.6) < 0.01 ? "PASS" : "FAIL"}] "outline 1.6:1" [format "%.3f" $aspect]

set inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [$inst getBBox] $kx1 $ky1 $kx2 $ky2]} {
    lappend inside [$inst getName]
  }
}
result [expr {[llength $inside] ? "FAIL" : "PASS"}] "keep-out free of cells" "[llength $inside] inside [lrange $inside 0 4]"

set rows 0
foreach row [$block getRows] {
  if {[overlap [$row getBBox] $kx1 $ky1 $kx2 $ky2]} {
    incr rows
  }
}
result [expr {$rows ? "FAIL" : "PASS"}] "keep-out free of rows" "$rows rows"

set shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap $box $kx1 $ky1 $kx2 $ky2]} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set box [$shape getBox]
      if {[overlap $box $kx1 $ky1 $kx2 $ky2]} {
        incr shapes
      }
    }
  }
}
result [expr {$shapes ? "FAIL" : "PASS"}] "keep-out free of wires" "$shapes shapes"

set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    lappend open [$layer getName]
  }
}
result [expr {[llength $open] ? "FAIL" : "PASS"}] "keep-out blocks every layer" "open: [expr {[llength $open] ? $open : {none}}]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $kx1 && [$box yMin] <= $ky1 && [$box xMax] >= $kx2 && [$box yMax] >= $ky2} {
    set placement_blocked 1
  }
}
result [expr {$placement_blocked ? "PASS" : "FAIL"}] "keep-out placement blockage" [expr {$placement_blocked ? "hard blockage over it" : "none"}]

# pins
proc pin_boxes {pattern} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$bterm getName] $box]
      }
    }
  }
  return $boxes
}

# side is west, east, south or keepout; low and high bound the pin centres along that edge
proc check_pins {item patterns side low high} {
  global die_width die_height kx1 ky1
  set count 0
  set wrong {}
  foreach pattern $patterns {
    foreach entry [pin_boxes $pattern] {
      lassign $entry name box
      incr count
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      switch $side {
        west { set placed [expr {[$box xMin] == 0 && $y >= $low && $y <= $high}] }
        east { set placed [expr {[$box xMax] == $die_width && $y >= $low && $y <= $high}] }
        south { set placed [expr {[$box yMin] == 0 && $x >= $low && $x <= $high}] }
        keepout { set placed [expr {[$box yMax] == $ky1 && $x >= $low && $x <= $high}] }
      }
      if {!$placed} {
        lappend wrong $name
      }
    }
  }
  if {$count == 0} {
    result FAIL $item "no pins match $patterns"
  } else {
    result [expr {[llength $wrong] ? "FAIL" : "PASS"}] $item "$count pins, [llength $wrong] off their place [lrange $wrong 0 4]"
  }
}

# macros
set records {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sky130_sram_2kbyte_1rw1r_32x512_8 { lappend records $inst }
    sky130_sram_1kbyte_1rw1r_32x256_8 { lappend tables $inst }
  }
}
result [expr {[llength $records] == 6 && [llength $tables] == 3 ? "PASS" : "FAIL"}] "macro count" \
  "[llength $records] record, [llength $tables] table"

set record_low {}
set record_high {}
foreach inst $records {
  set box [$inst getBBox]
  if {[$box yMin] < $die_height / 2} {
    lappend record_low [$box yMax]
  } else {
    lappend record_high [$box yMin]
  }
}
if {[llength $record_low] && [llength $record_high]} {
  set channel_low [tcl::mathfunc::max {*}$record_low]
  set channel_high [tcl::mathfunc::min {*}$record_high]
} else {
  set channel_low [expr {$die_height / 2}]
  set channel_high $channel_low
}
set channel_middle [expr {($channel_low + $channel_high) / 2}]
result [expr {[llength $record_low] == 3 && [llength $record_high] == 3 ? "PASS" : "FAIL"}] "record macros in two rows" \
  "[llength $record_low] south, [llength $record_high] north, central channel [um $channel_low] to [um $channel_high] um"

foreach inst $records {
  set box [$inst getBBox]
  set read_y {}
  foreach iterm [$inst getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend read_y $y
    }
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set face [expr {[tcl::mathop::+ {*}$read_y] / [llength $read_y]}]
  set toward [expr {($face - $middle) * ($channel_middle - $middle) > 0}]
  result [expr {$toward ? "PASS" : "FAIL"}] "read face of [$inst getName]" \
    "[$inst getOrient] at ([um [$box xMin]], [um [$box yMin]]), port 1 [expr {$toward ? "faces" : "turns away from"}] the central channel"
}

# port 0 controls and addr1[8:7]
# The LEF puts addr1[8:7] on the port 0 face near its east end and csb0, web0 and clk0 on the
# west side beside that face. Only R0 in the south row and MX in the north keep them by the outer
# write channel with the controls toward the ADC in the west. A macro mirrored east to west keeps
# its read face, so the read face rule alone would pass it.
set control_pins 0
set control_faults {}
foreach inst $records {
  set box [$inst getBBox]
  set outer [expr {[$box yMin] + [$box yMax] < 2 * $channel_middle ? "south" : "north"}]
  set off {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {addr1[7] addr1[8]}} {
      set planned "$outer face, east end"
    } elseif {[string match wmask0* $name]} {
      set planned "$outer face, west end"
    } elseif {$name in {csb0 web0 clk0}} {
      set planned "west side, $outer end"
    } else {
      continue
    }
    incr control_pins

    set pin [$iterm getBBox]
    set east_end [expr {[$pin xMin] + [$pin xMax] > [$box xMin] + [$box xMax] ? "east" : "west"}]
    set north_end [expr {[$pin yMin] + [$pin yMax] > [$box yMin] + [$box yMax] ? "north" : "south"}]
    if {[$pin yMin] == [$box yMin]} {
      set place "south face, $east_end end"
    } elseif {[$pin yMax] == [$box yMax]} {
      set place "north face, $east_end end"
    } elseif {[$pin xMin] == [$box xMin]} {
      set place "west side, $north_end end"
    } elseif {[$pin xMax] == [$box xMax]} {
      set place "east side, $north_end end"
    } else {
      set place "interior"
    }
    if {$place ne $planned} {
      lappend off "$name on the $place"
    }
  }
  if {[llength $off]} {
    lappend control_faults "[$inst getName] [$inst getOrient] ([llength $off] off, [lindex $off 0])"
  }
}
set control_item {record port 0 controls, addr1[8:7]}
if {$control_pins != 9 * [llength $records]} {
  result FAIL $control_item "$control_pins pins found, 9 expected on each record macro"
} elseif {[llength $control_faults]} {
  result FAIL $control_item "$control_pins pins, [llength $control_faults] macros with pins off their sides: [join $control_faults {, }]"
} else {
  result PASS $control_item \
    "$control_pins pins, addr1\[8:7\] and wmask0 on each port 0 face, csb0 web0 clk0 on the west side beside it"
}

set record_east [tcl::mathfunc::max {*}[lmap inst $records {[$inst getBBox] xMax}]]
set table_columns [lsort -unique [lmap inst $tables {[$inst getBBox] xMin}]]
set west_of [expr {[tcl::mathfunc::min {*}$table_columns] > $record_east}]
result [expr {[llength $table_columns] == 1 && $west_of ? "PASS" : "FAIL"}] "table macros in one column" \
  "column at [lmap x $table_columns {um $x}] um, record array ends at [um $record_east] um ([expr {100 * $record_east / $die_width}]% of the width)"

set spacing_faults {}
set macros [concat $records $tables]
set channel_minimum [ord::microns_to_dbu 50]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend spacing_faults "[$inst getName] outside the core"
  }
  if {[overlap $box $kx1 $ky1 $kx2 $ky2]} {
    lappend spacing_faults "[$inst getName] in the keep-out"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {max($gap_x, $gap_y) < $channel_minimum} {
      lappend spacing_faults "[$inst getName] within 50 um of [$other getName]"
    }
  }
}
result [expr {[llength $spacing_faults] ? "FAIL" : "PASS"}] "macro channels of 50 um" \
  "[llength $spacing_faults] faults [lrange $spacing_faults 0 3]"

set west [expr {$die_width / 2}]
check_pins "ADC pins west, central channel" {adc_*} west $channel_low $channel_high
check_pins "DAC pins east, below keep-out" {dac_*} east 0 $ky1
set table_east $west
foreach inst $tables {
  set table_east [expr {max($table_east, [[$inst getBBox] xMax])}]
}
check_pins "AHB pins south, east of the table column" {h*} south $table_east $die_width
check_pins "fabric clock and resets south" {clk_fab rst_*} south 0 $die_width
check_pins "test pins south, west half" {scan_* test_mode} south 0 $west
check_pins "PLL clocks at the keep-out" {clk_dsp clk_smp} keepout $kx1 $die_width

# routing layers
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
result [expr {$lowest eq "met1" && $highest eq "met4" ? "PASS" : "FAIL"}] "signal routing layers" "$lowest to $highest"
set high_pins {}
foreach entry [pin_boxes *] {
  lassign $entry name box
  if {[[$box getTechLayer] getRoutingLevel] > [$block getMaxRoutingLayer]} {
    lappend high_pins $name
  }
}
result [expr {[llength $high_pins] ? "FAIL" : "PASS"}] "signal pins on met1 to met4" "[llength $high_pins] above [lrange $high_pins 0 4]"

# scan chains
# Chains are stitched after global placement. Until then the item is reported as not built, which
# is no pass; EXPECT_CHAINS=1 turns a missing chain into a failure. Each chain is followed through
# the netlist from its scan_in pin, passing only buffers, so that a scan_out pin driven through
# logic that could glitch ends no chain.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__s*df* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[scan_loads $output]
      }
    }
  }
  return $loads
}

# The chain stage lists each chain's flops in order, and the netlist must follow that list.
set chain_file $::env(BUILD_DIR)/reports/chains.txt
set listed [dict create]
if {[file exists $chain_file]} {
  set file [open $chain_file]
  foreach line [split [read -nonewline $file] "\n"] {
    if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name domain]} {
      error "unreadable line in $chain_file: $line"
    }
    dict lappend listed $chain $name
  }
  close $file
}
set scan_in_net [[$block findBTerm "scan_in\[0\]"] getNet]
set stitched [expr {$scan_in_net ne "NULL" && [llength [$scan_in_net getITerms]] > 0}]
if {!$stitched && ![dict size $listed]} {
  result [expr {$::env(EXPECT_CHAINS) ? "FAIL" : "NOT BUILT"}] "scan chains" "no chain is stitched yet"
} else {
  result [expr {[dict size $listed] == 16 ? "PASS" : "FAIL"}] "scan chain count" "[dict size $listed] listed (16 required)"
  set recorded_count [dict create]
  set walked_count [dict create]
  for {set index 0} {$index < 16} {incr index} {
    set recorded [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]

    set walked {}
    set visited [dict create]
    set end "nothing"
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set end "[llength $loads] scan loads after [expr {[llength $walked] ? [lindex $walked end] : [$scan_in getName]}]"
        break
      }
      lassign [lindex $loads 0] kind load
      if {$kind eq "port"} {
        set end $load
        break
      }
      set name [$load getName]
      if {[dict exists $visited $name]} {
        set end "a loop at $name"
        break
      }
      dict set visited $name 1
      lappend walked $name
      set net [[$load findITerm Q] getNet]
    }

    set clocks {}
    foreach name [lsort -unique [concat $recorded $walked]] {
      set pin [get_pins -quiet $name/CLK]
      if {[llength $pin]} {
        foreach clock [get_property $pin clocks] {
          lappend clocks [get_name $clock]
        }
      }
    }
    set clocks [lsort -unique $clocks]

    set faults {}
    if {[llength $walked] > 600} {
      lappend faults "over 600 flops"
    }
    if {[llength $clocks] != 1} {
      lappend faults "not one functional clock"
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend faults "scan_out\[$index\] not reached"
    }
    if {$walked ne $recorded} {
      set position 0
      while {[lindex $walked $position] eq [lindex $recorded $position]} {
        incr position
      }
      lappend faults "netlist leaves the chain list at position $position"
    }
    if {[string match *first_stage* [lindex $walked end]]} {
      lappend faults "ends on synchronizer first stage [lindex $walked end]"
    }
    result [expr {[llength $faults] ? "FAIL" : "PASS"}] "scan chain $index" \
      "[llength $walked] flops on [expr {[llength $clocks] ? $clocks : {no clock}}], scan_in\[$index\] to $end[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"

    foreach name $recorded {
      dict incr recorded_count $name
    }
    foreach name $walked {
      dict incr walked_count $name
    }
  }

  set scan_flops 0
  set astray {}
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    incr scan_flops
    set name [$inst getName]
    if {![dict exists $walked_count $name] || [dict get $walked_count $name] != 1
        || ![dict exists $recorded_count $name] || [dict get $recorded_count $name] != 1} {
      lappend astray $name
    }
  }
  result [expr {[llength $astray] ? "FAIL" : "PASS"}] "scan flops on one chain each" \
    "$scan_flops scan flops, [llength $astray] on none or several [join [lrange $astray 0 2]]"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all held"
