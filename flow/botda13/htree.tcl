# ------------------------------------------------------------------------------
# htree.tcl : clock H-tree with the spine's band and body taps
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The constraints are read as written, since the flow's copy names the slow
# library and this session may hold another corner alone.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set corner [lindex $::env(CORNERS) 0]
set folder $::env(HTREE_DIR)
file mkdir $folder

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Taps and branch points
# ------------------------------------------------------------------------------
# The root stands below the clock port. Each partition's tap stands above its
# clock pin, and each branch buffer midway between the two taps it drives.
# The spine has two taps: the band's below the root, for the registers of the
# north band, and the body's in the middle of the spine's body, reached by a
# TopMetal1 drop, so that neither tree has to cross the whole spine.
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set root_x     [centre_x [$clock_port getBBox]]

set fiber_top 0
foreach index {0 1 2 3} {
  set pin [[$block findInst u_fiber$index] findITerm clk]
  set tap_x($index) [centre_x [$pin getBBox]]
  set fiber_top [expr {max($fiber_top, [[$pin getBBox] yMax])}]
}
set branch_x(west)  [expr {($tap_x(0) + $tap_x(1)) / 2}]
set branch_x(east)  [expr {($tap_x(2) + $tap_x(3)) / 2}]
set branch_x(spine) $root_x
set tap_x(spine)    $root_x

# The spine's trunk wire is folded back on itself to the length of a side
# trunk, so that its branch buffer sees the same arrival as the others. Its
# taps are matched to the partitions by the delay stage after the tree.
set trunk_length [expr {$root_x - $branch_x(west)}]

# The body tap stands at the middle of the registers below the band.
set body_x 0
set body_y 0
set body_count 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    if {$y < $fiber_top} {
      set body_x [expr {$body_x + $x}]
      set body_y [expr {$body_y + $y}]
      incr body_count
    }
  }
}
if {$body_count == 0} {
  utl::error FLW 973 "No registers in the spine's body."
}
set body_x [expr {round(double($body_x) / $body_count)}]
set body_y [expr {round(double($body_y) / $body_count)}]
# Both spine taps stand 24 um aside from the branch buffer, whose drop
# would otherwise share their junction on the track.
set tap_x(body) [expr {$body_x + [dbu 24]}]

# ------------------------------------------------------------------------------
# Rows and tracks of the north band
# ------------------------------------------------------------------------------
# Only rows that run the whole width serve, since the first row above the
# partitions is cut back to the spine by their halos.
set core_box [$block getCoreArea]
set band_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $fiber_top && [$box xMin] <= [$core_box xMin] && [$box xMax] >= [$core_box xMax]} {
    lappend band_rows [list [$box yMin] $row]
  }
}
set band_rows [lsort -integer -index 0 -unique $band_rows]
set top_row    [lindex $band_rows end 1]
set middle_row [lindex $band_rows [expr {[llength $band_rows] / 2}] 1]
set bottom_row [lindex $band_rows 0 1]

# The body row nearest the registers' middle that spans the tap
set body_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $tap_x(body) - [dbu 20] && [$box xMax] >= $tap_x(body) + [dbu 20] && [$box yMax] < $fiber_top} {
    if {$body_row eq "" || abs([$box yMin] - $body_y) < abs([[$body_row getBBox] yMin] - $body_y)} {
      set body_row $row
    }
  }
}
if {$body_row eq ""} {
  utl::error FLW 974 "No row in the spine's body for its tap."
}

# TopMetal2 tracks from the top of the band down. The grid's TopMetal2
# straps end below the band, so every track here is free.
set track_grid [$block findTrackGrid [$tech findLayer TopMetal2]]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set band_top [[$block getCoreArea] yMax]
proc track_below {y origin step} {
  return [expr {$origin + (($y - $origin) / $step) * $step}]
}
set trunk_track [track_below [expr {$band_top - [dbu 6]}] $track_origin $track_step]
foreach name {trunk_out trunk_back branch_track spine_out spine_back} steps {2 4 7 9 11} {
  set track($name) [expr {$trunk_track - $steps * $track_step}]
}
set track(trunk) $trunk_track
if {$track(spine_back) <= $fiber_top + [dbu 4]} {
  utl::error FLW 970 "The north band is too low for the clock tracks."
}

# TopMetal1 drops keep clear of the grid's TopMetal1 straps in the band.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] > $fiber_top} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [dbu [expr {1.64 / 2 + 1.64}]]
proc is_free {x} {
  global straps clearance
  foreach strap $straps {
    lassign $strap left right
    if {$x > $left - $clearance && $x < $right + $clearance} {
      return 0
    }
  }
  return 1
}

# The nearest x to the given one, in steps of two sites, at which all the
# given offsets land clear of the straps
proc free_x {x {offsets 0}} {
  for {set step 0} {$step < 40} {incr step} {
    foreach candidate [list [expr {$x + $step * [dbu 0.96]}] [expr {$x - $step * [dbu 0.96]}]] {
      set free 1
      foreach offset $offsets {
        if {![is_free [expr {$candidate + $offset}]]} {
          set free 0
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  utl::error FLW 971 "No free TopMetal1 track near [microns $x] um."
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
# Every branch has the same cells: a root, a branch buffer and its taps.
set cell(root)   sg13g2_buf_16
set cell(branch) sg13g2_buf_16
set cell(tap)    sg13g2_buf_16

# The pin that the drop lands on: the tallest Metal1 shape of the cell's pin,
# nearest the cell's middle. A horizontal bar such as the output's lies under
# the supply fingers, where the via's Metal1 breaks spacing, so an upright
# finger is taken where there is one. The first via of the stack follows the
# shape, and the result is {x y via}.
proc landing {master pin_name} {
  set middle [expr {[$master getWidth] / 2}]
  set best {}
  set best_key {}
  foreach mpin [[$master findMTerm $pin_name] getMPins] {
    foreach box [$mpin getGeometry] {
      set key [list [$box dy] [expr {-abs([centre_x $box] - $middle)}]]
      if {$best_key eq "" || [lindex $key 0] > [lindex $best_key 0] || \
          ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] > [lindex $best_key 1])} {
        set best_key $key
        set via [expr {[$box dy] > [$box dx] ? "Via1_YY_s" : "Via1_XY_s"}]
        set best [list [centre_x $box] [expr {([$box yMin] + [$box yMax]) / 2}] $via]
      }
    }
  }
  return $best
}

# Places a buffer with its first pin near x and every wired pin on a free
# TopMetal1 track, and fixes it there.
proc place_buffer {name kind row x pins} {
  global cell
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell($kind)]
  set inst   [odb::dbInst_create $block $master $name]
  set site   [[$row getSite] getWidth]
  set left   [[$row getBBox] xMin]
  set first  [lindex [landing $master [lindex $pins 0]] 0]
  set origin [expr {$left + round(double($x - $first - $left) / $site) * $site}]
  set offsets [lmap pin $pins { lindex [landing $master $pin] 0 }]
  set origin [free_x $origin $offsets]
  $inst setOrient [$row getOrient]
  $inst setLocation $origin [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc pin_point {inst pin} {
  lassign [landing [$inst getMaster] $pin] pin_x pin_y via
  lassign [$inst getLocation] x y
  if {[$inst getOrient] eq "MX"} {
    set pin_y [expr {[[$inst getMaster] getHeight] - $pin_y}]
  }
  return [list [expr {$x + $pin_x}] [expr {$y + $pin_y}] $via]
}

set root [place_buffer clk_root root $top_row $root_x X]
foreach side {west east spine} {
  set branch($side) [place_buffer clk_branch_$side branch $middle_row $branch_x($side) {X A}]
}
foreach index {0 1 2 3} {
  set tap($index) [place_buffer clk_tap_fiber$index tap $bottom_row $tap_x($index) A]
}
set tap(band)  [place_buffer clk_tap_band tap $bottom_row [expr {$tap_x(spine) - [dbu 24]}] A]
# The body tap's drop also keeps clear of the spine branch's other drops,
# whose TopVia2 pads are 1.9 um wide: a drop that lands 2.45 um from the
# branch buffer's broke TopMetal1 spacing.
foreach {inst pin} [list $branch(spine) X $tap(band) A] {
  set x [lindex [pin_point $inst $pin] 0]
  lappend straps [list [expr {$x - [dbu 1.08]}] [expr {$x + [dbu 1.08]}]]
}
set tap(spine) [place_buffer clk_tap_spine tap $body_row $tap_x(body) A]

# The body tap's TopMetal1 drop joins its driver only through TopMetal2, so
# while TopMetal1 is etched it hangs on the tap's gate alone: 92% of the
# cumulative-area limit by the router's count, and 184.8 against 200 in the
# kit's deck with small diodes not counted. An antenna diode in the next row,
# with its pin under the drop, takes that charge. The row north of the tap
# is taken, or the south one where a fixed cell stands in the way.
set diode_master [[ord::get_db] findMaster $::env(HTREE_DIODE_CELL)]
lassign [pin_point $tap(spine) A] drop_x

# A site in the row for the diode, as {origin margin y}, such that the drop's
# line crosses one of its Metal1 pin shapes as far inside as can be, or {} if
# a fixed cell stands in the way. The stack lands at that shape's middle.
proc diode_site {row master x} {
  set block [ord::get_db_block]
  set site  [[$row getSite] getWidth]
  set left  [[$row getBBox] xMin]
  set best  {}
  foreach mpin [[$master findMTerm A] getMPins] {
    foreach box [$mpin getGeometry] {
      set origin [expr {$left + round(double($x - [centre_x $box] - $left) / $site) * $site}]
      set margin [expr {min($x - $origin - [$box xMin], $origin + [$box xMax] - $x)}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$row getOrient] eq "MX"} {
        set y [expr {[$master getHeight] - $y}]
      }
      if {$best eq "" || $margin > [lindex $best 1]} {
        set best [list $origin $margin [expr {[[$row getBBox] yMin] + $y}]]
      }
    }
  }
  set origin [lindex $best 0]
  set box [list $origin [[$row getBBox] yMin] [expr {$origin + [$master getWidth]}] [[$row getBBox] yMax]]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < [lindex $box 2] && [$other xMax] > [lindex $box 0] && \
        [$other yMin] < [lindex $box 3] && [$other yMax] > [lindex $box 1]} {
      return {}
    }
  }
  return $best
}

set diode_row ""
set body_box [$body_row getBBox]
foreach wanted [list [$body_box yMax] [expr {2 * [$body_box yMin] - [$body_box yMax]}]] {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$diode_row eq "" && [$box yMin] == $wanted && [$box xMin] < $drop_x && [$box xMax] > $drop_x} {
      set found [diode_site $row $diode_master $drop_x]
      if {$found ne ""} {
        set diode_row $row
        lassign $found origin margin diode_y
      }
    }
  }
}
if {$diode_row eq ""} {
  utl::error FLW 975 "No free site beside the body tap for its antenna diode."
}
if {$margin < [dbu 0.15]} {
  utl::error FLW 976 "The body tap's drop passes [microns $margin] um inside its diode's pin."
}
set diode [odb::dbInst_create $block $diode_master clk_tap_spine_diode]
$diode setOrient [$diode_row getOrient]
$diode setLocation $origin [[$diode_row getBBox] yMin]
$diode setPlacementStatus FIRM

# Standard cells under the buffers give way to them.
detailed_placement
global_connect

# ------------------------------------------------------------------------------
# Nets
# ------------------------------------------------------------------------------
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Every sink leaves the port's net for its tap: a partition's clock pin for
# its own tap, a cell in the north band for the band's tap, and everything
# else, the lockup latches included, for the body's tap.
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
[$root findITerm A] connect $clock_net

set trunk [clock_net clk_trunk]
[$root findITerm X] connect $trunk
foreach side {west east spine} {
  [$branch($side) findITerm A] connect $trunk
  set branch_net($side) [clock_net clk_branch_${side}_out]
  [$branch($side) findITerm X] connect $branch_net($side)
}
[$diode findITerm A] connect $branch_net(spine)
set diodes([$tap(spine) getName]) [list $diode $diode_y]
foreach {index side} {0 west 1 west 2 east 3 east spine spine band spine} {
  [$tap($index) findITerm A] connect $branch_net($side)
  set name [expr {$index in {spine band} ? "clk_tap_$index" : "clk_tap_fiber$index"}]
  set tap_net($index) [clock_net ${name}_out]
  [$tap($index) findITerm X] connect $tap_net($index)
}
foreach iterm $sinks {
  set owner [[$iterm getInst] getName]
  if {[regexp {^u_fiber([0-3])$} $owner -> index]} {
    $iterm connect $tap_net($index)
  } elseif {[lindex [[$iterm getInst] getLocation] 1] >= $fiber_top} {
    $iterm connect $tap_net(band)
  } else {
    $iterm connect $tap_net(spine)
  }
}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------
# TopMetal2 runs along the tracks and TopMetal1 drops to each pin, with a
# stack of vias from TopMetal1 down to the cell's Metal1 pin. Metal2 to
# Metal4 hold nothing but the stack there, so stretched vias (_s) give each
# of them its minimum area.
set trunk_layer [$tech findLayer TopMetal2]
set top_via     [$tech findVia TopVia2EWNS]
set stack       [lmap name {TopVia1EWNS Via4_XY Via3_YY_s Via2_XX_s} { $tech findVia $name }]

# From a junction on a TopMetal2 track down to a pin. A pin with a diode gets
# a second stack where the drop passes over the diode's pin.
proc drop {encoder junction inst pin} {
  global top_via stack tech diodes
  lassign [pin_point $inst $pin] x y first_via
  $encoder newPath $junction ROUTED
  $encoder addTechVia $top_via
  set name [$inst getName]
  if {[info exists diodes($name)]} {
    lassign $diodes($name) diode diode_y
    set diode_via Via1_XY_s
    if {$diode_y > $y} {
      set branch [$encoder addPoint $x $diode_y]
      $encoder addPoint $x $y
    } else {
      $encoder addPoint $x $y
      set branch [$encoder addPoint $x $diode_y]
    }
  } else {
    $encoder addPoint $x $y
  }
  foreach via [concat $stack [$tech findVia $first_via]] {
    $encoder addTechVia $via
  }
  $encoder addITerm [$inst findITerm $pin]
  if {[info exists diodes($name)]} {
    $encoder newPath $branch ROUTED
    foreach via [concat $stack [$tech findVia $diode_via]] {
      $encoder addTechVia $via
    }
    $encoder addITerm [$diode findITerm A]
  }
}

# A net runs along its track with a junction above every pin. A folded load
# is reached out along one track and back along the next, so that its wire
# is as long as the others'.
proc route_net {net driver loads main_track {fold {}}} {
  global trunk_layer top_via
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]

  set driver_x [lindex [pin_point $driver X] 0]
  set points [list $driver_x]
  foreach load $loads {
    lappend points [lindex [pin_point $load A] 0]
  }
  if {$fold ne ""} {
    lassign $fold fold_load out_track back_track length direction
    set fold_x [free_x [expr {$driver_x + $direction * [dbu 12]}]]
    lappend points $fold_x
  }

  $encoder newPath $trunk_layer ROUTED
  foreach x [lsort -integer -unique $points] {
    set junction($x) [$encoder addPoint $x $main_track]
  }
  drop $encoder $junction($driver_x) $driver X
  foreach load $loads {
    drop $encoder $junction([lindex [pin_point $load A] 0]) $load A
  }

  if {$fold ne ""} {
    set turn_x [free_x [expr {$fold_x + $direction * $length / 2}]]
    set end_x  [lindex [pin_point $fold_load A] 0]
    $encoder newPath $junction($fold_x) ROUTED
    $encoder addTechVia $top_via
    $encoder addPoint $fold_x $out_track
    $encoder addTechVia $top_via
    $encoder addPoint $turn_x $out_track
    $encoder addTechVia $top_via
    $encoder addPoint $turn_x $back_track
    $encoder addTechVia $top_via
    set end [$encoder addPoint $end_x $back_track]
    drop $encoder $end $fold_load A
  }
  $encoder end
}

route_net $trunk $root [list $branch(west) $branch(east)] $track(trunk) \
  [list $branch(spine) $track(trunk_out) $track(trunk_back) $trunk_length -1]
route_net $branch_net(west) $branch(west) [list $tap(0) $tap(1)] $track(branch_track)
route_net $branch_net(east) $branch(east) [list $tap(2) $tap(3)] $track(branch_track)
route_net $branch_net(spine) $branch(spine) [list $tap(band) $tap(spine)] $track(branch_track)

set tree_nets [list $trunk $branch_net(west) $branch_net(east) $branch_net(spine)]

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# The drawn wires are extracted. Every other net keeps its estimate from the
# placement, since the rest of the layout is not wired yet.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set tree_spef $folder/htree_$corner.spef
extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[env_var_or_empty TREE_EXTRACT_ARGS]
write_spef -nets [lmap net $tree_nets { $net getName }] $tree_spef
read_spef $tree_spef

# ------------------------------------------------------------------------------
# Tap arrivals
# ------------------------------------------------------------------------------
# A tap's arrival is taken at its buffer's input, where every branch carries
# the same load, and also at its output and at the pin that it drives. The
# rising clock edge is read, since pin properties give the later of both.
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 972 "No rising clock arrival at $pin."
  }
  return $late
}

set report [open $folder/arrival_$corner.rpt w]
puts $report "Clock tap arrivals, $corner corner (ns from the clk port)"
puts $report ""
puts $report [format "%-12s %10s %10s %10s  %s" tap x_um input output sink]
set inputs  {}
set outputs {}
foreach index {0 1 2 3 spine band} {
  set name [$tap($index) getName]
  set input  [arrival $name/A]
  set output [arrival $name/X]
  if {$index in {spine band}} {
    set sink "-"
  } else {
    set sink [format "%.3f at u_fiber$index/clk" [arrival u_fiber$index/clk]]
  }
  lappend inputs $input
  lappend outputs $output
  puts $report [format "%-12s %10.1f %10.3f %10.3f  %s" $index \
    [microns [lindex [pin_point $tap($index) A] 0]] $input $output $sink]
}
set input_spread  [expr {[tcl::mathfunc::max {*}$inputs] - [tcl::mathfunc::min {*}$inputs]}]
set output_spread [expr {[tcl::mathfunc::max {*}[lrange $outputs 0 3]] - [tcl::mathfunc::min {*}[lrange $outputs 0 3]]}]
puts $report ""
puts $report [format "spread at the tap inputs         %.3f ns" $input_spread]
puts $report [format "spread at the partitions' taps   %.3f ns" $output_spread]
puts $report ""
puts $report "Arrival at each stage"
foreach name {clk_root clk_branch_west clk_branch_east clk_branch_spine} {
  puts $report [format "%-18s %8.3f %8.3f" $name [arrival $name/A] [arrival $name/X]]
}
puts $report ""
puts $report "Wire of each tree net (um of TopMetal2 and TopMetal1)"
foreach net $tree_nets {
  set length(TopMetal1) 0
  set length(TopMetal2) 0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set last {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {$last ne "" && [info exists length($layer)]} {
        set length($layer) [expr {$length($layer) + abs([lindex $point 0] - [lindex $last 0]) \
          + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set last [$decoder getPoint]
    }
  }
  puts $report [format "%-18s %8.1f %8.1f" [$net getName] [microns $length(TopMetal2)] [microns $length(TopMetal1)]]
}
close $report

if {$corner eq "slow"} {
  write_db  $folder/htree.odb
  write_def $folder/htree.def
}
