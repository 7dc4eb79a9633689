# ------------------------------------------------------------------------------
# word_place.tcl : split gated groups joined across the band floor
# ------------------------------------------------------------------------------
# Global placement left ten gated groups with registers on both sides of
# the band floor. One packet buffer word had five in the band and three in
# the body below the north SRAM's west channel, so its leaf buffer drove
# wire through the channel: its registers were clocked 0.32 ns after the
# spine's next latest (2.25 against 1.93 ns at the slow corner), with edges
# of 443 ps at the typical corner against sign-off's 150 ps. Registers of a
# gate with at most GATE_PLACE_LOADS of them that lie on the side holding
# fewer of them move to the others' centroid, and detailed placement
# legalizes them.
#
# Global placement also leaves registers over the north SRAM, which
# detailed placement then pushes out to its nearer edge. A word whose eight
# registers all lay below the band floor over the SRAM was split that way,
# four below the SRAM and four in the band, and its registers were clocked
# 0.9 ns after the spine's mean. A register over a macro therefore counts
# on the side of the macro's nearer edge, at that edge.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit $::env(GATE_PLACE_LOADS)

set band_floor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "botda_fiber"} {
    set band_floor [expr {max($band_floor, [[$inst getBBox] yMax])}]
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

# Where detailed placement will put a register: its own place, or the nearer
# top or bottom edge of a macro that it lies over
proc legal_point {inst macros} {
  lassign [$inst getLocation] x y
  set height [[$inst getMaster] getHeight]
  foreach box $macros {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y + $height > [$box yMin] && $y < [$box yMax]} {
      if {[$box yMax] - $y < $y - [$box yMin]} {
        set y [$box yMax]
      } else {
        set y [expr {[$box yMin] - $height}]
      }
    }
  }
  return [list $x $y]
}

set moved 0
set words 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set band {}
  set body {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $gate} {
      continue
    }
    if {[lindex [legal_point $inst $macros] 1] >= $band_floor} {
      lappend band $inst
    } else {
      lappend body $inst
    }
  }
  if {[llength $band] + [llength $body] > $limit || ![llength $band] || ![llength $body]} {
    continue
  }
  if {[llength $band] >= [llength $body]} {
    set keep $band
    set move $body
  } else {
    set keep $body
    set move $band
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap inst $keep { lindex [legal_point $inst $macros] 0 }]] / double([llength $keep]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap inst $keep { lindex [legal_point $inst $macros] 1 }]] / double([llength $keep]))}]
  foreach inst $move {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  incr words
}

utl::info FLW 993 "Split gated groups: $words joined, $moved registers moved across the band floor."
