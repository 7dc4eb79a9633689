# ------------------------------------------------------------------------------
# report.tcl : timing, size and run record of a placed stage
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_SDC)
estimate_parasitics -placement

set name    $::env(REPORT_NAME)
set folder  $::env(REPORT_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
file mkdir $folder

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set setup_wns [worst_slack -max -scene slow]
set setup_tns [total_negative_slack -max -scene slow]
set hold_slow [worst_slack -min -scene slow]
set hold_fast [worst_slack -min -scene fast]

report_checks -path_delay max -scene slow -group_path_count 5 -endpoint_path_count 1 \
  -format full -fields {fanout capacitance slew} -digits 3 > $folder/${name}_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -format full -digits 3 > $folder/${name}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $folder/${name}_limits.txt

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------
set cells      0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]

# Overflow as the placer's log gives it
set overflow -
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
foreach line [split [read $log] \n] {
  regexp {Final overflow: ([0-9.]+)} $line -> overflow
}
close $log

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
set summary [format "%-14s %8.3f %9.3f %8.3f %8.3f %8s %10.0f %6d %6.1f  %s" \
  $name $setup_wns $setup_tns $hold_slow $hold_fast $overflow $cell_area $cells \
  $utilization $::env(REPORT_SOURCE)]

set record $::env(REPORT_RUNS)
file mkdir [file dirname $record]
if {![file exists $record]} {
  set out [open $record w]
  puts $out [format "%-14s %8s %9s %8s %8s %8s %10s %6s %6s  %s" \
    stage wns_ns tns_ns hold_ss hold_ff overflow area_um2 cells util% netlist]
  close $out
}
set out [open $record a]
puts $out $summary
close $out

set out [open $folder/${name}_summary.txt w]
puts $out "setup WNS, slow      [format %.3f $setup_wns] ns"
puts $out "setup TNS, slow      [format %.3f $setup_tns] ns"
puts $out "hold WNS, slow       [format %.3f $hold_slow] ns"
puts $out "hold WNS, fast       [format %.3f $hold_fast] ns"
puts $out "placement overflow   $overflow"
puts $out "standard cells       $cells"
puts $out "cell area            [format %.0f $cell_area] um2"
puts $out "macro area           [format %.0f $macro_area] um2"
puts $out "core area            [format %.0f $core_area] um2"
puts $out "utilization          [format %.1f $utilization] % of the core less macros"
close $out
puts $summary
