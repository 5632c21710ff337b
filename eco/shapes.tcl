# Shapes of routed wires, for the ECO stages (eco/apply.tcl, eco/check.tcl)

# The shapes of a net's wire, each as {VIA X1 Y1 X2 Y2 X Y LAYER}: VIA is the via ("" for a segment),
# X Y its place and LAYER the name of a segment's layer ("" for a via)
proc wire_shapes {net} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set via ""
      set layer ""
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
      } else {
        set layer [[$path_shape cget -layer] getName]
      }
      set point [$path_shape cget -point]
      lappend shapes [list $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$point getX] [$point getY] $layer]
    }
  }
  return $shapes
}

# The boxes on the layer LAYER of the via VIA placed at X Y
proc via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}
