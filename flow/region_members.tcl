# REGION MEMBERS
# The legaliser treats a region as a fence both ways. Repair and clock
# buffers and any other cell that the placer left inside a band join its
# group, so that they stay where they are rather than being pushed out across
# the band.
foreach group [$block getGroups] {
  foreach box [[$group getRegion] getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
      }
    }
  }
}
