# ------------------------------------------------------------------------------
# antenna_repair.tcl : antenna repair to a margin below the limit
# ------------------------------------------------------------------------------

# Highest cumulative ratios
# Each net's highest share of its cumulative-area limit, read from the
# router's own detailed antenna report. Returns the nets over the given
# share, highest first, as {share net pin layer}.
proc antenna_shares {report floor} {
  check_antennas -verbose -report_file $report
  set in [open $report]
  set net ""
  set pin ""
  set layer ""
  set ratio ""
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[regexp {^Net: (.*)$} $line -> net]} {
      continue
    }
    if {[regexp {^Pin: +(\S+)} $line -> pin] || [regexp {^Layer: (\S+)} $line -> layer]} {
      continue
    }
    if {[regexp {^Cumulative area ratio: +([0-9.]+)$} $line -> ratio]} {
      continue
    }
    if {$ratio ne "" && [regexp {^Required ratio: +([0-9.]+) \(Cumulative area\)$} $line -> limit]} {
      if {$limit > 0 && $ratio / $limit > $floor} {
        set share [expr {$ratio / $limit}]
        if {![info exists highest($net)] || $share > [lindex $highest($net) 0]} {
          set highest($net) [list $share $net $pin $layer]
        }
      }
      set ratio ""
    }
  }
  close $in
  set rows {}
  foreach net [array names highest] {
    lappend rows $highest($net)
  }
  return [lsort -real -decreasing -index 0 $rows]
}

set margin [expr {$::env(ANTENNA_MARGIN) / 100.0}]
set report $::env(REPORTS_DIR)/drt_antenna_shares.rpt

for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set over [antenna_shares $report [expr {1.0 - $margin}]]
  utl::info FLW 980 "Antenna round $round: [llength $over] nets over [expr {100 - $::env(ANTENNA_MARGIN)}]% of the limit."
  if {![llength $over]} {
    break
  }
  repair_antennas -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route {*}$::all_args
}

# Ten highest nets for the run record
set highest [lrange [antenna_shares $report 0.5] 0 9]
set out [open $::env(REPORTS_DIR)/antenna_highest.txt w]
puts $out [format "%-8s %-44s %-8s %s" share net layer pin]
foreach row $highest {
  lassign $row share net pin layer
  puts $out [format "%7.1f%% %-44s %-8s %s" [expr {100 * $share}] $net $layer $pin]
}
close $out
set over [antenna_shares $report [expr {1.0 - $margin}]]
if {[llength $over]} {
  utl::warn FLW 981 "[llength $over] nets stay over [expr {100 - $::env(ANTENNA_MARGIN)}]% of the antenna limit, highest [lindex $over 0 1]."
}
