# Global-route detours: routed guide length against the pins' half perimeter, net by net
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set limit_um 500
set limit [ord::microns_to_dbu $limit_um]

# A guide box is whole gcells on one layer, so the run through it, centre to centre, is its
# length less its width. A box of one gcell is a via and adds nothing.
set measured 0
set unrouted {}
set routed_total 0
set perimeter_total 0
set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
  # Before the clock tree a clock net is still typed SIGNAL, so a net that reaches a clock pin is
  # left out by its pins.
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} continue

  # driver first
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set pin [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [string match *diode* [[[$iterm getInst] getMaster] getName]]]
    if {[$iterm isOutputSignal]} {
      set pins [linsert $pins 0 $pin]
    } else {
      lappend pins $pin
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
  }
  if {[llength $pins] < 2} continue

  set guides [$net getGuides]
  if {![llength $guides]} {
    lappend unrouted [$net getName]
    continue
  }
  set length 0
  foreach guide $guides {
    set box [$guide getBox]
    incr length [expr {abs([$box dx] - [$box dy])}]
  }
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  incr measured
  incr routed_total $length
  incr perimeter_total $perimeter
  if {$length - $perimeter > $limit} {
    lappend detours [list [$net getName] $length $perimeter [expr {$length - $perimeter}] $pins]
  }
}

# A database without guides reads as no detour at all, so it stops the report instead.
if {$measured == 0} {
  error "no signal net has route guides in $::env(CHECK_DB): run global_route first"
}
if {[llength $unrouted]} {
  error "[llength $unrouted] of [expr {$measured + [llength $unrouted]}] signal nets have no route guides, for example [lrange $unrouted 0 4]"
}

# summary
set excess 0
foreach detour $detours {
  incr excess [lindex $detour 3]
}
proc um {value} {
  return [format %.0f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
puts "detours: $measured signal nets, [um $routed_total] um routed against [um $perimeter_total] um of half perimeter"
puts "detours: [llength $detours] nets more than $limit_um um over their half perimeter, [um $excess] um over in all"

# worst nets
puts [format "%-48s %8s %8s %8s  %s" net routed hpwl over pins]
foreach detour [lrange [lsort -integer -decreasing -index 3 $detours] 0 19] {
  lassign $detour name length perimeter over pins
  # antenna diodes are counted, not listed
  set cells [lmap pin $pins {if {[lindex $pin 3]} continue; set pin}]
  set listed [lmap pin [lrange $cells 0 5] {
    lassign $pin pin_name x y
    format "%s (%s, %s)" $pin_name [um $x] [um $y]
  }]
  if {[llength $cells] > 6} {
    lappend listed "[expr {[llength $cells] - 6}] more"
  }
  if {[llength $pins] > [llength $cells]} {
    lappend listed "[expr {[llength $pins] - [llength $cells]}] diodes"
  }
  puts [format "%-48s %8s %8s %8s  %s" $name [um $length] [um $perimeter] [um $over] [join $listed ", "]]
}
