# ------------------------------------------------------------------------------
# crossing_hold.tcl : hold at each scan crossing, top level with views
# ------------------------------------------------------------------------------

# The top timed as sign-off times it: the partitions as their timing views,
# with sign-off's own parasitics of the top. For each lockup latch, the
# worst hold into its D pin and from its Q through the partition's scan
# input.

set report $::env(CROSSING_REPORT)
set lines {}
proc say {text} {
  global lines
  puts $text
  lappend lines $text
}
proc finish {status verdict} {
  global lines report
  say $verdict
  set out [open $report w]
  puts $out [join $lines \n]
  close $out
  exit $status
}

foreach path [concat $::env(CROSSING_LIBERTY) $::env(CROSSING_NETLIST) $::env(CROSSING_SPEF)] {
  if {![file isfile $path]} {
    finish 2 "CROSSING HOLD FAIL (missing $path)"
  }
}
foreach path $::env(CROSSING_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(CROSSING_NETLIST)
link_design botda
set ::clock_tree_built 1
read_sdc constraints/botda.sdc
set_propagated_clock [all_clocks]
read_spef $::env(CROSSING_SPEF)
say "scan crossings of botda, $::env(SIGNOFF_MODE) mode, $::env(CROSSING_CORNER) corner"
say "parasitics $::env(CROSSING_SPEF)"

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Scan_in pin of the partition that the latch feeds, through its select
set latches [lsort [lmap cell [get_cells -quiet scan_lockup_*] { get_full_name $cell }]]
set latches [lsearch -all -inline -not $latches *_tie]
if {[llength $latches] != 16} {
  finish 2 "CROSSING HOLD FAIL ([llength $latches] lockup latches, expected 16)"
}
set missed 0
say [format "%-26s %8s %8s  %s" latch "D hold" "Q hold" "partition pin"]
foreach name $latches {
  regexp {scan_lockup_(u_fiber\d)_(\d)$} $name -> partition index
  set target [get_pins -quiet "$partition/scan_in\[$index\]"]
  set into   [worst_hold -to [get_pins $name/D]]
  set beyond [worst_hold -through [get_pins $name/Q] -through $target]
  set text [format "%-26s %8s %8s  %s" $name \
    [expr {$into eq "" ? "-" : [format %.3f $into]}] [expr {$beyond eq "" ? "-" : [format %.3f $beyond]}] \
    [get_full_name $target]]
  if {$into eq "" || $beyond eq "" || $into < 0 || $beyond < 0} {
    append text "  MISSED"
    incr missed
  }
  say $text
}
if {$missed} {
  finish 1 "CROSSING HOLD FAIL ($missed missed)"
}
finish 0 "CROSSING HOLD PASS"
