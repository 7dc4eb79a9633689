# ------------------------------------------------------------------------------
# report.tcl : timing, size and spine use of a stage
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)

set name   $::env(REPORT_NAME)
set folder $::env(REPORT_DIR)
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
file mkdir $folder

proc microns2 {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($value) / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Before placement the cells have no places, so only placed stages are timed.
set placed [expr {[string index $::env(REPORT_STAGE) 0] >= 3}]
if {$placed} {
  estimate_parasitics -placement
  set setup_wns [format %.3f [worst_slack -max -scene slow]]
  set setup_tns [format %.3f [total_negative_slack -max -scene slow]]
  set hold_slow [format %.3f [worst_slack -min -scene slow]]
  set hold_fast [format %.3f [worst_slack -min -scene fast]]

  report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 \
    -format full -fields {fanout capacitance slew} -digits 3 > $folder/${name}_setup.txt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full -digits 3 > $folder/${name}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $folder/${name}_limits.txt
} else {
  lassign {- - - -} setup_wns setup_tns hold_slow hold_fast
}

# ------------------------------------------------------------------------------
# Size and spine use
# ------------------------------------------------------------------------------
# The spine's region runs between the inner partitions over the full core
# height, north band included. Its free area is that of its rows.
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "botda_fiber"} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer $edges]
set spine_left  [lindex $edges 3]
set spine_right [lindex $edges 4]

set cells       0
set cell_area   0.0
set spine_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set area [microns2 [expr {double([$master getWidth]) * [$master getHeight]}]]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set x [lindex [$inst getLocation] 0]
  if {$x >= $spine_left && $x < $spine_right} {
    set spine_cells [expr {$spine_cells + $area}]
  }
}

set spine_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left  [expr {max([$box xMin], $spine_left)}]
  set right [expr {min([$box xMax], $spine_right)}]
  if {$right > $left} {
    set spine_rows [expr {$spine_rows + [microns2 [expr {double($right - $left) * [$box dy]}]]}]
  }
}
set utilization [expr {$placed ? [format %.1f [expr {100.0 * $spine_cells / $spine_rows}]] : "-"}]

# Overflow as the placer's log gives it
set overflow -
if {$placed} {
  set log [open $::env(LOG_DIR)/3_3_place_gp.log]
  foreach line [split [read $log] \n] {
    regexp {Final overflow: ([0-9.]+)} $line -> overflow
  }
  close $log
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
set summary [format "%-14s %8s %9s %8s %8s %8s %10.0f %6d %6s  %s" \
  $name $setup_wns $setup_tns $hold_slow $hold_fast $overflow $cell_area $cells \
  $utilization $::env(REPORT_SOURCE)]

set record $::env(REPORT_RUNS)
file mkdir [file dirname $record]
if {![file exists $record]} {
  set out [open $record w]
  puts $out [format "%-14s %8s %9s %8s %8s %8s %10s %6s %6s  %s" \
    stage wns_ns tns_ns hold_ss hold_ff overflow area_um2 cells spine% netlist]
  close $out
}
set out [open $record a]
puts $out $summary
close $out

set out [open $folder/${name}_summary.txt w]
puts $out "setup WNS, slow      $setup_wns ns"
puts $out "setup TNS, slow      $setup_tns ns"
puts $out "hold WNS, slow       $hold_slow ns"
puts $out "hold WNS, fast       $hold_fast ns"
puts $out "placement overflow   $overflow"
puts $out "standard cells       $cells"
puts $out "cell area            [format %.0f $cell_area] um2"
puts $out "spine cell area      [format %.0f $spine_cells] um2"
puts $out "spine row area       [format %.0f $spine_rows] um2"
puts $out "spine utilization    $utilization %"
close $out
puts $summary
