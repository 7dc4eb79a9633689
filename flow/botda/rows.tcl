# ------------------------------------------------------------------------------
# rows.tcl : rows of the spine, north band and port rows
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# ------------------------------------------------------------------------------
# Rows below the macros
# ------------------------------------------------------------------------------
# The rows under the macros' halo are noted before the cut, because the cut
# drops areas of rows less than three rows high. The port rows are made from
# them afterwards.
set floor_y [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set floor_y [expr {min($floor_y, [[$inst getBBox] yMin])}]
  }
}
set port_top [expr {$floor_y - round($halo_y * $dbu)}]

set below {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $port_top} {
    lappend below [list [$row getName] [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  }
}

# ------------------------------------------------------------------------------
# Row cut
# ------------------------------------------------------------------------------
# The halo is as wide as a channel's half and the spine's clearance, so no row
# is left between two partitions or beside the spine. Its height takes only
# the row whose rail would lie on a macro's edge, so the north band keeps the
# rest of its rows.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $floor_y} {
    odb::dbRow_destroy $row
  }
}

# ------------------------------------------------------------------------------
# Port rows
# ------------------------------------------------------------------------------
# Below the macros, rows stand only under each partition's ADC and scan pins,
# and reach one pin pitch (six sites) past the outer pins.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set reach      [expr {6 * $site_width}]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "botda_fiber"} {
      set pins {}
      break
    }
    lappend pins $iterm
  }
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set box  [$iterm getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![info exists left($name)]} {
      set left($name)  $x
      set right($name) $x
    }
    set left($name)  [expr {min($left($name), $x)}]
    set right($name) [expr {max($right($name), $x)}]
  }
}
if {[array size left] != 4} {
  utl::error FLW 940 "Found ADC and scan pins on [array size left] partitions, expected 4."
}

set spans {}
foreach name [lsort [array names left]] {
  lappend spans [list [expr {$left($name) - $reach}] [expr {$right($name) + $reach}]]
}

set made 0
foreach row $below {
  lassign $row row_name origin row_y row_right orient
  set piece 0
  foreach span $spans {
    lassign $span span_left span_right
    set first [expr {max($origin, $span_left)}]
    set first [expr {$origin + (($first - $origin + $site_width - 1) / $site_width) * $site_width}]
    set last  [expr {min($row_right, $span_right)}]
    set sites [expr {($last - $first) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${row_name}_port$piece $site $first $row_y $orient HORIZONTAL \
        $sites $site_width
      incr piece
      incr made
    }
  }
}
if {$made == 0} {
  utl::error FLW 941 "No port rows below the macros."
}
utl::info FLW 942 "$made port rows in [llength $below] rows below the macros."

# ------------------------------------------------------------------------------
# SRAM pin keep-outs
# ------------------------------------------------------------------------------
# Keep-out along the pin edge of each spine SRAM. It reaches 3 um past the
# SRAM's sides, because a cell's n-well placed diagonally off the SRAM's
# corner came closer than the rule NW.b1 allows to the SRAM's own n-well.
set depth  [expr {round($::env(SRAM_PIN_KEEPOUT) * $dbu)}]
set corner [expr {round(3.0 * $dbu)}]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set bottom [$box yMax]
    set top    [expr {[$box yMax] + $depth}]
  } else {
    set bottom [expr {[$box yMin] - $depth}]
    set top    [$box yMin]
  }
  odb::dbBlockage_create $block [expr {[$box xMin] - $corner}] $bottom [expr {[$box xMax] + $corner}] $top
}
