# ------------------------------------------------------------------------------
# outline.tcl : strip outline from the partition's size
# ------------------------------------------------------------------------------

set db  [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

set fiber [$db findMaster botda_fiber]
if {$fiber eq "NULL"} {
  utl::error FLW 930 "The partition's abstract (botda_fiber) is not loaded."
}
set fiber_width  [expr {double([$fiber getWidth]) / $dbu}]
set fiber_height [expr {double([$fiber getHeight]) / $dbu}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set site_width [expr {double([$site getWidth]) / $dbu}]
    set row_height [expr {double([$site getHeight]) / $dbu}]
  }
}

# Margins, channels and clearances are whole sites and rows, since the rows
# start on the row grid of the die. A channel is at most its nominal width
# and a clearance at least.
proc whole {value pitch direction} {
  set count [expr {double($value) / $pitch}]
  if {$direction eq "up"} {
    set count [expr {ceil($count - 1e-6)}]
  } else {
    set count [expr {floor($count + 1e-6)}]
  }
  return [expr {$count * $pitch}]
}
set margin_x  [whole $::env(STRIP_MARGIN) $site_width up]
set margin_y  [whole $::env(STRIP_MARGIN) $row_height up]
set channel   [whole $::env(FIBER_CHANNEL) $site_width down]
set clearance [whole $::env(SPINE_CLEARANCE) $site_width up]

# West to east: two partitions, the spine and two partitions. The spine
# takes up the rounding, so the core stays a whole number of sites wide.
set fixed [expr {4 * $fiber_width + 2 * $channel + 2 * $clearance}]
set core_width [whole [expr {$fixed + $::env(SPINE_WIDTH)}] $site_width up]

# The north band above the partitions holds rows for the clock trunk's
# buffers and the stream logic, and the ring beyond the core. The south rows
# below the macros hold the partitions' port buffers.
set band_rows   [expr {ceil(($::env(STRIP_NORTH) - $margin_y) / $row_height - 1e-6)}]
set fiber_rows  [expr {ceil($fiber_height / $row_height - 1e-6)}]
set core_height [expr {($::env(STRIP_SOUTH_ROWS) + $fiber_rows + $band_rows) * $row_height}]

set core_right [expr {$margin_x + $core_width}]
set core_top   [expr {$margin_y + $core_height}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y $core_right $core_top]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]]
set ::env(FIBER_CHANNEL)   [format "%.3f" $channel]
set ::env(SPINE_CLEARANCE) [format "%.3f" $clearance]
set ::env(SPINE_WIDTH)     [format "%.3f" [expr {$core_width - $fixed}]]

puts "Strip $::env(DIE_AREA), core $::env(CORE_AREA)"
puts "Channels $::env(FIBER_CHANNEL) um, spine clearances $::env(SPINE_CLEARANCE) um,\
  spine $::env(SPINE_WIDTH) um wide"
