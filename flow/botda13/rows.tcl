# ------------------------------------------------------------------------------
# rows.tcl : rows of release 1.1, with repeater spans along the south strip
# ------------------------------------------------------------------------------

source flow/botda/rows.tcl

# ------------------------------------------------------------------------------
# Repeater spans
# ------------------------------------------------------------------------------
# The rows below the macros (noted as $below before the cut) get a span of
# REPEATER_SPAN um at every REPEATER_PITCH um along the strip, wherever it
# keeps a site's gap from the port rows under the partitions' pins. The
# chains' runs from the ports to the spine and back take their repeaters
# there.
set span_sites [expr {int(round($::env(REPEATER_SPAN) * $dbu / $site_width))}]
set pitch      [expr {round($::env(REPEATER_PITCH) * $dbu)}]
set core       [$block getCoreArea]

set spans_made 0
foreach row $below {
  lassign $row row_name origin row_y row_right orient
  set piece 0
  for {set span_start [expr {[$core xMin] + $pitch / 2}]} {$span_start + $span_sites * $site_width <= $row_right} \
      {set span_start [expr {$span_start + $pitch}]} {
    set first [expr {$origin + (($span_start - $origin) / $site_width) * $site_width}]
    set last  [expr {$first + $span_sites * $site_width}]
    set clear 1
    foreach span $spans {
      lassign $span span_left span_right
      if {$last + $site_width > $span_left && $first - $site_width < $span_right} {
        set clear 0
      }
    }
    if {$clear && $first >= $origin} {
      odb::dbRow_create $block ${row_name}_repeater$piece $site $first $row_y $orient HORIZONTAL \
        $span_sites $site_width
      incr piece
      incr spans_made
    }
  }
}
if {$spans_made == 0} {
  utl::error FLW 943 "No repeater spans along the south strip."
}
utl::info FLW 944 "$spans_made repeater spans of $span_sites sites along the south strip."
