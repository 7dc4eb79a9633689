# ------------------------------------------------------------------------------
# supply_pins.tcl : supply pins on the ring's north and south sides
# ------------------------------------------------------------------------------

# The supply is fed along the north and south edges of the strip, so each
# net's pins are the two TopMetal2 sides of its ring and nothing else.
set block [ord::get_db_block]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  set sides {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" \
          || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      lappend sides [list [$box yMin] $box]
    }
  }
  set sides [lsort -integer -index 0 $sides]
  if {[llength $sides] < 2} {
    utl::error FLW 950 "No TopMetal2 ring sides found on $name."
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }

  foreach side [list [lindex $sides 0 1] [lindex $sides end 1]] {
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin [$side getTechLayer] [$side xMin] [$side yMin] [$side xMax] [$side yMax]
    $pin setPlacementStatus FIRM
  }
}
