# the shapes of a net's wire, in order
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  odb::dbWirePathItr_begin $itr $wire
  while {[odb::dbWirePathItr_getNextPath $itr $path]} {
    while {[odb::dbWirePathItr_getNextShape $itr $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set layer via
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  odb::delete_dbWirePathItr $itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return $shapes
}
