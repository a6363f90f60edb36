# The top's obstruction that closes M8 to signals, removed.
foreach obstruction [$block getObstructions] {
  if {![$obstruction isSystemReserved] && [[[$obstruction getBBox] getTechLayer] getName] eq "M8"} {
    odb::dbObstruction_destroy $obstruction
  }
}
