# ------------------------------------------------------------------------------
# pre_global_route.tcl : routing capacity and diodes at the input pins
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)

# Diodes at the inputs
# Each input net gets a diode next to its first gate, so that the gate is
# protected whatever metal the top adds to the net. Names carry no bus
# brackets, which SPEF readers take for escapes.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set placed 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set gates [$net getITerms]
  if {![llength $gates]} {
    continue
  }
  set gate [lindex $gates 0]
  set name [regsub -all {\[([0-9]+)\]} [$bterm getName] {_\1}]
  set inst [odb::dbInst_create $block $diode ${name}_diode]
  [$inst findITerm A] connect $net
  lassign [[$gate getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 950 "Placed $placed diodes at the input pins."
