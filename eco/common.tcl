# Procedures of the metal-only change

# A net with wires on Metal5 or Via4 can't be routed again, since those masks stay.
proc above_metal4 {net} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set layer [[expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {Metal1 Metal2 Metal3 Metal4}} {
      return 1
    }
  }
  return 0
}
