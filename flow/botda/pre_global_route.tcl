# ------------------------------------------------------------------------------
# pre_global_route.tcl : routing capacity and diodes at partition loads
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)

# Diodes at the gates that the partitions drive
# A partition's driver joins the top's wiring only from the layer of its pin
# upward, which the antenna check does not see, so each top gate on a net
# that a partition drives gets a diode beside it. Every partition input has
# a diode inside the partition already.
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster sg13g2_antennanp]
set placed 0

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "botda_fiber"} {
    continue
  }
  foreach pin [$partition getITerms] {
    set net [$pin getNet]
    if {![$pin isOutputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      set cell [odb::dbInst_create $block $diode partition_load_diode$placed]
      [$cell findITerm A] connect $net
      lassign [$inst getLocation] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr placed
    }
  }
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 995 "Placed $placed diodes at gates that the partitions drive."
