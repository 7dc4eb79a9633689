# ------------------------------------------------------------------------------
# supply_pins.tcl : supply pins kept on the TopMetal1 straps alone
# ------------------------------------------------------------------------------

# pdngen makes a pin of every supply shape that reaches the die edge, which
# here includes the Metal1 rails and the SRAMs' Metal5 straps. Only the
# TopMetal1 straps are to be pins, since the top joins the partition there.
# Each pin is rebuilt from its TopMetal1 shapes.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set kept {}
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "TopMetal1"} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
          incr removed
        }
      }
      set status [$pin getPlacementStatus]
      odb::dbBPin_destroy $pin
      set pin [odb::dbBPin_create $bterm]
      foreach shape $kept {
        odb::dbBox_create $pin {*}$shape
      }
      $pin setPlacementStatus $status
    }
  }
}
utl::info FLW 940 "Removed $removed supply pin shapes off TopMetal1."
