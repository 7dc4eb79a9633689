# ------------------------------------------------------------------------------
# reset_tree.tcl : synchronized reset as a clustered buffer tree
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set fanout $::env(RESET_TREE_FANOUT)
set prefix $::env(RESET_TREE_PREFIX)

# ------------------------------------------------------------------------------
# Root net
# ------------------------------------------------------------------------------
# Global placement has already buffered the synchronized reset. Each reset
# pin is traced up through buffers to the first other cell, and the net that
# this cell drives to the most reset pins is the root: the bypass mux after
# the synchronizer.
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set net [$pin getNet]
  set driver [driver_of $net]
  while {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  set name [$net getName]
  if {![info exists resets($name)]} {
    set resets($name) 0
  }
  incr resets($name)
}
set root ""
foreach name [array names resets] {
  if {$root eq "" || $resets($name) > $resets($root)} {
    set root $name
  }
}
if {$root eq "" || $resets($root) <= $fanout} {
  utl::error FLW 970 "No reset net with more than $fanout reset pins."
}
set root_net [$block findNet $root]
set driver [driver_of $root_net]
if {$driver eq "NULL" || [llength [$root_net getBTerms]]} {
  utl::error FLW 971 "Reset net $root has no cell driver or reaches a port."
}

# The buffers below the root are taken out, and their loads join the root.
set sinks {}
set removed 0
set nets [list $root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        lappend nets $below
      }
      continue
    }
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}
set nets [list $root_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_buffer $inst]} {
      continue
    }
    set below [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    incr removed
    if {$below ne "NULL"} {
      lappend nets $below
    }
  }
  if {$net ne $root_net} {
    odb::dbNet_destroy $net
  }
}
utl::info FLW 972 "Reset net $root: [llength $sinks] loads, driven by [[$driver getInst] getName], $removed buffers taken out."

# ------------------------------------------------------------------------------
# Buffer sizes
# ------------------------------------------------------------------------------
# Each buffer takes the smallest size whose load gives an edge of 0.4 ns or
# less at the slow corner (Liberty tables, input edge 0.1 ns). The load is
# 5 fF a pin and the wire from the buffer to each load, as a star, taken half
# as long again for detours and coupling. Repair may still size the buffers
# up, but it adds none to the tree's nets.
set sizes {
  sg13g2_buf_2  0.123
  sg13g2_buf_4  0.245
  sg13g2_buf_8  0.493
  sg13g2_buf_16 0.985
}
set pin_load  0.005
set wire_load [expr {1.5 * 0.000173}]

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
# Loads are split in halves across the longer side of their box until each
# part fits one buffer, with whole clusters of the fanout on each side.
proc clusters {points} {
  global fanout
  if {[llength $points] <= $fanout} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 1]
    lappend ys [lindex $point 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set parts [expr {([llength $points] + $fanout - 1) / $fanout}]
  set middle [expr {(($parts + 1) / 2) * $fanout}]

  # The cut moves by whole clusters to the widest gap within a quarter of
  # the loads from the middle, so that a cluster does not straddle an SRAM.
  set cut $middle
  set widest -1
  set reach [expr {[llength $points] / 4}]
  for {set at $fanout} {$at < [llength $points]} {incr at $fanout} {
    if {abs($at - $middle) > $reach && $at != $middle} {
      continue
    }
    set gap [expr {[lindex $sorted $at $axis] - [lindex $sorted [expr {$at - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $at
    }
  }
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]]] \
                 [clusters [lrange $sorted $cut end]]]
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# Points are {load x y}, where a load is a pin on the first level and a
# buffer of the level below on the others. Each level's buffers stand at the
# centre of their loads.
set points {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  lappend points [list $iterm [expr {$x + [[$inst getMaster] getWidth] / 2}] \
                             [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}

proc add_buffer {name loads level {at {}}} {
  global block db sizes pin_load wire_load dbu
  set sx 0
  set sy 0
  foreach load $loads {
    incr sx [lindex $load 1]
    incr sy [lindex $load 2]
  }
  set x [expr {$sx / [llength $loads]}]
  set y [expr {$sy / [llength $loads]}]
  if {[llength $at]} {
    lassign $at x y
  }

  set load_pf [expr {$pin_load * [llength $loads]}]
  foreach load $loads {
    set length [expr {double(abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)) / $dbu}]
    set load_pf [expr {$load_pf + $wire_load * $length}]
  }
  set master [lindex $sizes end-1]
  foreach {cell limit} $sizes {
    if {$load_pf <= $limit} {
      set master $cell
      break
    }
  }

  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $net
  foreach load $loads {
    set item [lindex $load 0]
    if {$level == 0} {
      $item disconnect
      $item connect $net
    } else {
      [$item findITerm A] connect $net
    }
  }
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  return [list $inst $x $y]
}

# The root buffer stands beside the mux, so that the mux drives no long wire.
lassign [[$driver getInst] getLocation] mux_x mux_y
set level 0
set counts {}
while {[llength $points] > 0} {
  set next {}
  set index 0
  set groups [clusters $points]
  foreach cluster $groups {
    set at {}
    if {[llength $groups] == 1} {
      set at [list $mux_x $mux_y]
    }
    lappend next [add_buffer [format "%s%d_%d" $prefix $level $index] $cluster $level $at]
    incr index
  }
  lappend counts $index
  set points $next
  incr level
  if {[llength $groups] == 1} {
    break
  }
}

# The root buffer takes the whole net from the mux, which then drives it alone.
set top [lindex $points 0 0]
[$top findITerm A] connect $root_net
global_connect
set_dont_touch [concat [get_nets ${prefix}*] [get_nets [$root_net getName]]]

utl::info FLW 973 "Reset tree on $root: [llength $sinks] loads, $level levels of [join $counts {, }] buffers."
set out [open $::env(RESET_TREE_REPORT) w]
puts $out "net     $root"
puts $out "driver  [[$driver getInst] getName]"
puts $out "loads   [llength $sinks]"
puts $out "levels  $level"
for {set i 0} {$i < $level} {incr i} {
  set sizes_used {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}${i}_* [$inst getName]]} {
      lappend sizes_used [[$inst getMaster] getName]
    }
  }
  set summary {}
  foreach cell [lsort -unique $sizes_used] {
    lappend summary "[llength [lsearch -all $sizes_used $cell]] $cell"
  }
  puts $out "level $i  [lindex $counts $i] buffers ([join $summary {, }])"
}
close $out
