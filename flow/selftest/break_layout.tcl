# A placed database with one fault of each kind the floorplan and supply checks look for
read_db $::env(CHECK_DB)

set block [ord::get_db_block]

# a record macro turned away from the central channel
set records {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    lappend records $inst
  }
}
set turned [lindex $records 0]
$turned setPlacementStatus PLACED
$turned setOrient [expr {[$turned getOrient] eq "R0" ? "MX" : "R0"}]

# another one mirrored east to west on its own footprint, its read face kept
set mirrored [lindex $records 1]
set footprint [$mirrored getBBox]
set x [$footprint xMin]
set y [$footprint yMin]
$mirrored setPlacementStatus PLACED
$mirrored setOrient [dict get {R0 MY MX R180 MY R0 R180 MX} [$mirrored getOrient]]
set moved [$mirrored getBBox]
lassign [$mirrored getLocation] origin_x origin_y
$mirrored setLocation [expr {$origin_x + $x - [$moved xMin]}] [expr {$origin_y + $y - [$moved yMin]}]

# a standard cell inside the keep-out, with its supply pin off the grid net
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__inv_2"} {
    $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
    [$inst findITerm VPWR] disconnect
    break
  }
}

write_db $::env(BAD_DB)
