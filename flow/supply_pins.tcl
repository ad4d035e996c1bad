# Each supply gets block pins on the TopMetal2 ring, five on the north segment and five on the south,
# spread evenly over the core width, in place of any pin already there. They are where the chip grid feeds
# the block, and the static drop analysis feeds the grid there too.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pin_length [expr {round(10.0 * $dbu)}]
# An even share of the core width puts most centres off the 5 nm grid (471.072 um on the fourth pass), and
# both pin edges with them, so each centre is snapped to the manufacturing grid.
set grid [[$block getTech] getManufacturingGrid]
foreach {net_name sig_type} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set north ""
  set south ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {[$box getDX] < [$box getDY]} continue
      if {$north eq "" || [$box yMin] > [$north yMin]} { set north $box }
      if {$south eq "" || [$box yMin] < [$south yMin]} { set south $box }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
  $bterm setSigType $sig_type
  $bterm setIoType INOUT
  $bterm setSpecial
  foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
  set layer [[$block getTech] findLayer TopMetal2]
  foreach ring [list $north $south] {
    for {set index 0} {$index < $feed_points} {incr index} {
      set x [expr {[$core xMin] + round(($index + 0.5) * [$core dx] / $feed_points)}]
      set x [expr {round(double($x) / $grid) * $grid}]
      set pin [odb::dbBPin_create $bterm]
      $pin setPlacementStatus FIRM
      odb::dbBox_create $pin $layer [expr {$x - $pin_length / 2}] [$ring yMin] [expr {$x + $pin_length / 2}] [$ring yMax]
    }
  }
}

