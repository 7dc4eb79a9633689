# ------------------------------------------------------------------------------
# spares.tcl : spare cell groups in the logic regions
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set reach  [expr {round($::env(SPARE_REACH) * $dbu)}]

# ------------------------------------------------------------------------------
# Group contents
# ------------------------------------------------------------------------------
# Each group's inputs are tied low by its own tie cells, eight inputs to a tie
# cell for Liberty's fanout limit. The flop's clock and reset are tied low
# too, so it takes no clock and holds its reset until a fix connects it.
set mix {
  sg13g2_sdfrbpq_1 1
  sg13g2_dllrq_1   1
  sg13g2_mux2_1    1
  sg13g2_xor2_1    1
  sg13g2_a21oi_1   1
  sg13g2_nand2_1   2
  sg13g2_nor2_1    2
  sg13g2_buf_4     1
  sg13g2_buf_1     1
  sg13g2_inv_4     1
  sg13g2_inv_1     2
  sg13g2_tiehi     1
}
set tie_fanout 8

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Each region is a rectangle {x0 y0 x1 y1} in database units, found from the
# macros and rows of the placed design.
proc macro_boxes {pattern} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc rows_box {x0 y0 x1 y1} {
  set box {}
  foreach row [[ord::get_db_block] getRows] {
    set r [$row getBBox]
    if {[$r xMax] <= $x0 || [$r xMin] >= $x1 || [$r yMax] <= $y0 || [$r yMin] >= $y1} {
      continue
    }
    set edges [list [expr {max($x0, [$r xMin])}] [expr {max($y0, [$r yMin])}] \
                    [expr {min($x1, [$r xMax])}] [expr {min($y1, [$r yMax])}]]
    if {$box eq ""} {
      set box $edges
    } else {
      lassign $box bx0 by0 bx1 by1
      lassign $edges ex0 ey0 ex1 ey1
      set box [list [expr {min($bx0, $ex0)}] [expr {min($by0, $ey0)}] \
                    [expr {max($bx1, $ex1)}] [expr {max($by1, $ey1)}]]
    }
  }
  return $box
}

# The partition's logic band lies between its north and south SRAM rows.
proc region_band {} {
  set core [[ord::get_db_block] getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set bottom [$core yMin]
  set top    [$core yMax]
  foreach box [macro_boxes *] {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $middle} {
      set bottom [expr {max($bottom, $y1)}]
    } elseif {$y0 >= $middle} {
      set top [expr {min($top, $y0)}]
    }
  }
  return [list [rows_box [$core xMin] $bottom [$core xMax] $top]]
}

# The spine is the widest gap between neighbouring partitions, less its own
# SRAMs at the north and south ends.
proc region_spine {} {
  set core [[ord::get_db_block] getCoreArea]
  set partitions [lsort -integer -index 0 [macro_boxes $::env(SPARE_PARTITION)]]
  set gap 0
  for {set i 1} {$i < [llength $partitions]} {incr i} {
    set left  [lindex $partitions [expr {$i - 1}] 2]
    set right [lindex $partitions $i 0]
    if {$right - $left > $gap} {
      set gap [expr {$right - $left}]
      set x0 $left
      set x1 $right
    }
  }
  set bottom [lindex $partitions 0 1]
  set top    [lindex $partitions 0 3]
  set middle [expr {($bottom + $top) / 2}]
  foreach box [macro_boxes *] {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x0 || $bx1 > $x1} {
      continue
    }
    if {$by1 <= $middle} {
      set bottom [expr {max($bottom, $by1)}]
    } else {
      set top [expr {min($top, $by0)}]
    }
  }
  return [list [rows_box $x0 $bottom $x1 $top]]
}

# The north band runs above every partition. Only the stretch that holds the
# top's placed logic is a region: bins of one reach along the band count
# where their cells fill 5% of the bin or more. SPARE_NORTH_STRETCH, where it
# is set, gives the stretch instead, as two x places in um.
proc region_north {} {
  global reach dbu
  set block [ord::get_db_block]
  set floor 0
  foreach box [macro_boxes $::env(SPARE_PARTITION)] {
    set floor [expr {max($floor, [lindex $box 3])}]
  }
  set core [$block getCoreArea]
  set band [rows_box [$core xMin] $floor [$core xMax] [$core yMax]]
  lassign $band x0 y0 x1 y1

  # The clock trunk's buffers take the top, middle and bottom rows that run
  # the band's whole width, so the groups keep out of those rows.
  set full {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $floor && [$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} {
      lappend full [list [$box yMin] [$box yMax]]
    }
  }
  set full [lsort -integer -index 0 -unique $full]
  foreach index [list 0 [expr {[llength $full] / 2}] end] {
    lassign [lindex $full $index] row_bottom row_top
    lappend ::obstacles [list [$core xMin] $row_bottom [$core xMax] $row_top]
  }
  if {[info exists ::env(SPARE_NORTH_STRETCH)] && $::env(SPARE_NORTH_STRETCH) ne ""} {
    lassign $::env(SPARE_NORTH_STRETCH) from to
    return [list [list [expr {round($from * $dbu)}] $y0 [expr {round($to * $dbu)}] $y1]]
  }
  set bins [expr {($x1 - $x0 + $reach - 1) / $reach}]
  for {set i 0} {$i < $bins} {incr i} {
    set used($i) 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $y0 || $y >= $y1 || $x < $x0 || $x >= $x1} {
      continue
    }
    set i [expr {($x - $x0) / $reach}]
    set used($i) [expr {$used($i) + double([$master getWidth]) * [$master getHeight]}]
  }
  set first -1
  set last  -1
  for {set i 0} {$i < $bins} {incr i} {
    if {$used($i) >= 0.05 * double($reach) * ($y1 - $y0)} {
      if {$first < 0} {
        set first $i
      }
      set last $i
    }
  }
  if {$first < 0} {
    return {}
  }
  return [list [list [expr {$x0 + $first * $reach}] $y0 \
                     [expr {min($x1, $x0 + ($last + 1) * $reach)}] $y1]]
}

# ------------------------------------------------------------------------------
# Group centres
# ------------------------------------------------------------------------------
# The fewest groups that leave no point of the region farther than one reach
# from a centre, counted along x plus y.
proc centres {box} {
  global reach
  lassign $box x0 y0 x1 y1
  set width  [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set nx 1} {$nx <= 200} {incr nx} {
    set left [expr {$reach - $width / (2.0 * $nx)}]
    if {$left <= 0} {
      continue
    }
    set ny [expr {max(1, int(ceil($height / (2.0 * $left))))}]
    if {$best eq "" || $nx * $ny < [lindex $best 0] * [lindex $best 1]} {
      set best [list $nx $ny]
    }
  }
  lassign $best nx ny
  set points {}
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      lappend points [list [expr {$x0 + round(($i + 0.5) * $width / $nx)}] \
                           [expr {$y0 + round(($j + 0.5) * $height / $ny)}]]
    }
  }
  return $points
}

# ------------------------------------------------------------------------------
# Legal slots
# ------------------------------------------------------------------------------
# A group fills two neighbouring rows. A slot is free when it lies inside both
# rows and clear of blockages, fixed cells and earlier groups.
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear {x0 y0 x1 y1} {
  global obstacles
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] $row]
}
set rows [lsort -integer -index 0 $rows]
set site [[[lindex $rows 0 4] getSite] getWidth]

# The free x nearest the centre in a pair of rows, or -1
proc nearest_free {cx x0 x1 origin y0 y1 width} {
  global site
  set start [expr {$origin + (($cx - $width / 2 - $origin) / $site) * $site}]
  for {set step 0} {$step * $site <= $x1 - $x0} {incr step} {
    foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$x >= $x0 && $x + $width <= $x1 && [clear $x $y0 [expr {$x + $width}] $y1]} {
        return $x
      }
    }
  }
  return -1
}

proc slot {cx cy width} {
  global rows
  set best {}
  for {set i 0} {$i + 1 < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] lower_y lower_x0 lower_x1 lower_top lower
    for {set k [expr {$i + 1}]} {$k < [llength $rows]} {incr k} {
      lassign [lindex $rows $k] upper_y upper_x0 upper_x1 upper_top upper
      if {$upper_y > $lower_top} {
        break
      }
      if {$upper_y < $lower_top} {
        continue
      }
      set x0 [expr {max($lower_x0, $upper_x0)}]
      set x1 [expr {min($lower_x1, $upper_x1)}]
      set dy [expr {abs(($lower_y + $upper_top) / 2 - $cy)}]
      if {$x1 - $x0 < $width || ($best ne "" && $dy >= [lindex $best 0])} {
        continue
      }
      set x [nearest_free $cx $x0 $x1 $lower_x0 $lower_y $upper_top $width]
      if {$x < 0} {
        continue
      }
      set cost [expr {$dy + abs($x + $width / 2 - $cx)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $lower $upper]
      }
    }
  }
  return $best
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Cells alternate between the rows, widest first, to even the rows' lengths.
set cells {}
foreach {master count} $mix {
  for {set i 0} {$i < $count} {incr i} {
    lappend cells [list $master [[$db findMaster $master] getWidth]]
  }
}
set inputs 0
foreach cell $cells {
  foreach mterm [[$db findMaster [lindex $cell 0]] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + $tie_fanout - 1) / $tie_fanout}]
for {set i 0} {$i < $ties} {incr i} {
  lappend cells [list sg13g2_tielo [[$db findMaster sg13g2_tielo] getWidth]]
}
set cells [lsort -integer -decreasing -index 1 $cells]
set lower_cells {}
set upper_cells {}
set lower_width 0
set upper_width 0
foreach cell $cells {
  if {$lower_width <= $upper_width} {
    lappend lower_cells [lindex $cell 0]
    incr lower_width [lindex $cell 1]
  } else {
    lappend upper_cells [lindex $cell 0]
    incr upper_width [lindex $cell 1]
  }
}
set group_width [expr {max($lower_width, $upper_width)}]

set groups 0
set spare_area 0
set report {}
set regions {}
foreach region $::env(SPARE_REGIONS) {
  set boxes [region_$region]
  if {![llength $boxes]} {
    utl::error FLW 960 "Spare region $region is empty."
  }
  set placed 0
  foreach box $boxes {
    set points [centres $box]
    lassign $box x0 y0 x1 y1
    lappend regions [format "%-8s %9.2f %9.2f %9.2f %9.2f %4d" $region [expr {double($x0) / $dbu}] \
                     [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
                     [llength $points]]
    foreach centre $points {
      lassign $centre cx cy
      set found [slot $cx $cy $group_width]
      if {$found eq ""} {
        utl::error FLW 961 "No slot for a spare group near ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) in $region."
      }
      lassign $found cost x lower upper
      set name [format "%s%s%02d" $prefix $region $placed]

      set members {}
      foreach {row row_cells} [list $lower $lower_cells $upper $upper_cells] {
        set left $x
        foreach master $row_cells {
          set index [llength $members]
          set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${index}_[string range $master 7 end]]
          $inst setOrient [$row getOrient]
          $inst setLocation $left [[$row getBBox] yMin]
          $inst setPlacementStatus FIRM
          incr left [[$inst getMaster] getWidth]
          lappend members $inst
          set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
      }
      lappend obstacles [list $x [[$lower getBBox] yMin] [expr {$x + $group_width}] [[$upper getBBox] yMax]]

      # Ties
      set tie_nets {}
      set tie 0
      foreach inst $members {
        if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
          set net [odb::dbNet_create $block ${name}_low$tie]
          [$inst findITerm L_LO] connect $net
          lappend tie_nets $net
          incr tie
        }
      }
      set load 0
      foreach inst $members {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [lindex $tie_nets [expr {$load / $tie_fanout}]]
            incr load
          }
        }
      }

      lappend report [format "%-14s %-8s %10.2f %10.2f %4d" $name $region \
                      [expr {double($x) / $dbu}] [expr {double([[$lower getBBox] yMin]) / $dbu}] [llength $members]]
      incr placed
      incr groups
    }
  }
  utl::info FLW 962 "Spare region $region: $placed groups."
}

# Repairs leave the groups alone only once they are wired.
global_connect
set_dont_touch [get_cells ${prefix}*]
set_dont_touch [get_nets ${prefix}*]

set out [open $::env(SPARE_REPORT) w]
puts $out [format "%-8s %9s %9s %9s %9s %4s" region x0_um y0_um x1_um y1_um groups]
puts $out [join $regions "\n"]
puts $out ""
puts $out [format "%-14s %-8s %10s %10s %4s" group region x_um y_um cells]
puts $out [join $report "\n"]
puts $out [format "groups %d, cells a group %d, area %.1f um2" $groups [llength $cells] \
           [expr {$spare_area / $dbu / $dbu}]]
close $out
utl::info FLW 963 "Placed $groups spare groups of [llength $cells] cells, [format %.1f [expr {$spare_area / $dbu / $dbu}]] um2."
