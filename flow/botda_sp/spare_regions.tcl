# ------------------------------------------------------------------------------
# spare_regions.tcl : south spare region of the strip
# ------------------------------------------------------------------------------

# The repeater spans of the south strip, one box {x0 y0 x1 y1} a span, as
# many as the top still needs to reach SPARE_GROUPS once the regions before
# this one have their groups. The spans nearest an even spread along the
# strip are taken.
proc region_south {} {
  set block [ord::get_db_block]
  set wanted [expr {$::env(SPARE_GROUPS) - $::groups}]
  if {$wanted <= 0} {
    return {}
  }

  foreach row [$block getRows] {
    if {![string match *_repeater* [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    set x [$box xMin]
    if {![info exists span($x)]} {
      set span($x) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    lassign $span($x) x0 y0 x1 y1
    set span($x) [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
  }
  if {[array size span] < $wanted} {
    utl::error FLW 964 "Only [array size span] repeater spans for $wanted south spare groups."
  }

  set core  [$block getCoreArea]
  set width [expr {[$core xMax] - [$core xMin]}]
  set boxes {}
  for {set index 0} {$index < $wanted} {incr index} {
    set target [expr {[$core xMin] + round(($index + 0.5) * $width / $wanted)}]
    set best ""
    foreach x [array names span] {
      lassign $span($x) x0 y0 x1 y1
      set distance [expr {abs(($x0 + $x1) / 2 - $target)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x]
      }
    }
    lappend boxes $span([lindex $best 1])
    unset span([lindex $best 1])
  }
  return [lsort -integer -index 0 $boxes]
}
