# ------------------------------------------------------------------------------
# gate_place.tcl : small clock gates at the middle of their registers
# ------------------------------------------------------------------------------
# Global placement puts a gate between its clock, enable and registers, up to
# 525 um from the registers of a packet buffer word, and the tree builder then
# strings buffers behind it. Each gate with at most GATE_PLACE_LOADS
# registers moves to their centroid, and detailed placement legalizes it.

set block [ord::get_db_block]
set limit $::env(GATE_PLACE_LOADS)
set moved 0
set travel 0.0
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0 || [llength $xs] > $limit} {
    continue
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$inst getLocation] x0 y0
  set travel [expr {$travel + (abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}

utl::info FLW 992 "[format {Clock gates: %d moved to their registers, %.0f um in all.} $moved $travel]"
