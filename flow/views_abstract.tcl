read_db $::env(BUILD_DIR)/final.odb
set block [ord::get_db_block]
set units [$block getDefUnits]

# keep-out
# The block's own routing blockage on met5 marks the PLL keep-out.
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "met5"} {
    set keepout [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$edge / double($units)}}]
  }
}
if {$keepout eq ""} {
  error "no met5 blockage for the PLL keep-out"
}

# abstract
# Every layer that the block uses is covered by one obstruction over the whole outline. The PLL
# stands in the keep-out at the chip top and its clock wires reach clk_dsp and clk_smp on the
# keep-out's south side, so each cover is cut back to the outline less the keep-out.
set lef $::env(VIEW_LEF)
write_abstract_lef -bloat_occupied_layers $lef.full

set die [$block getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]
lassign $keepout west south
set cover [string map {. \\.} [format {( *)RECT  0 0 %.10g %.10g ;} $width $height]]
set notched [format "\\1RECT  0 0 %.10g %.10g ;\n\\1RECT  %.10g 0 %.10g %.10g ;" $west $height $west $width $south]

set file [open $lef.full]
set text [read $file]
close $file
set covers [regsub -all -- $cover $text $notched text]
puts "abstract: $covers layer covers cut back to the outline less the keep-out ($keepout)"
if {$covers == 0} {
  error "no obstruction over the whole outline in $lef.full"
}

set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.full
