# TOOL OPTIONS
# The route checks and the router's options for this change that only the
# installed layout tool has stand in the tool layer, named by ECO_OPTIONS.
if {[info exists ::env(ECO_OPTIONS)] && $::env(ECO_OPTIONS) ne ""} {
  source $::env(ECO_OPTIONS)
}

# HELD LAYERS
proc held_layer {layer} {
  expr {[$layer getName] in $::eco_held_layers}
}

# Whether a net has any wire or via on a held layer.
proc held_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        if {[held_layer [$box getTechLayer]]} {
          return 1
        }
      }
    } elseif {[held_layer [$shape getTechLayer]]} {
      return 1
    }
  }
  return 0
}
