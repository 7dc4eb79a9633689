# ------------------------------------------------------------------------------
# tie_share.tcl : SRAM tie cells shared by neighbouring pins
# ------------------------------------------------------------------------------
# The floorplan's tie repair gives every tied input its own tie cell, which is
# some 250 cells at each SRAM (test and unused port pins). Pins of one SRAM
# that are tied to the same level share a cell here, at most TIE_SHARE_FANOUT
# of them (Liberty's fanout limit) and within TIE_SHARE_SPAN um along the
# edge, so that placement puts each cell beside its pins. The shared nets are
# kept whole (dont_touch), since the repair after placement would give each
# pin its own cell again.

set block  [ord::get_db_block]
set fanout $::env(TIE_SHARE_FANOUT)
set span   [expr {round($::env(TIE_SHARE_SPAN) * [$block getDbUnitsPerMicron])}]

# Tied SRAM pins
# Only a tie cell whose net reaches one macro pin and nothing else is taken,
# so ties of standard cells stay as the repair left them.
set tied [dict create]
set before 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master]} {
    continue
  }
  incr before
  set output [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]
  set net [[$inst findITerm $output] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set load [lindex $loads 0]
  set macro [$load getInst]
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  lassign [$load getAvgXY] found x y
  if {!$found} {
    utl::error FLW 990 "No pin shape for [$macro getName]/[[$load getMTerm] getName]."
  }
  dict lappend tied [list [$macro getName] $master] [list $x $y $inst $net $load]
}

# Sharing
# Pins are taken in order along the edge, and a group closes at the fanout
# limit or where the next pin lies further than the span from its first.
set removed 0
set shared_nets 0
set kept [dict create]
dict for {key pins} $tied {
  set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
  set group_net NULL
  set group_x 0
  set group_y 0
  set count 0
  foreach pin $pins {
    lassign $pin x y inst net load
    if {$group_net eq "NULL" || $count >= $fanout
        || abs($x - $group_x) + abs($y - $group_y) > $span} {
      set group_net $net
      set group_x $x
      set group_y $y
      set count 1
      incr shared_nets
      continue
    }
    $load disconnect
    $load connect $group_net
    dict set kept [$group_net getName] $group_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr count
    incr removed
  }
}

dict for {name net} $kept {
  $net setDoNotTouch 1
}

utl::info FLW 991 "Tie cells: $before before, $removed removed, [dict size $tied] SRAM pin groups by level, $shared_nets tie nets at SRAM pins."
