# ------------------------------------------------------------------------------
# report.tcl : timing, size and run record of a stage
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set stage      $::env(REPORT_STAGE)
set name       $::env(REPORT_NAME)
set parasitics $::env(REPORT_PARASITICS)
set folder     $::env(REPORT_DIR)
set mode       [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "layout"}]
set tree_built [expr {[string index $stage 0] >= 4}]
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
file mkdir $folder

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Routed stages are extracted and read at the corners' own capacitance, which
# sign-off takes 12% above nominal at the slow corner and 12% below at the
# fast one.
proc scaled_spef {source target scale} {
  set in [open $source]
  set text [read $in]
  close $in
  set out [open $target w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
}

switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $folder/${name}.spef
    scaled_spef $folder/${name}.spef $folder/${name}_slow.spef 1.12
    scaled_spef $folder/${name}.spef $folder/${name}_fast.spef 0.88
    read_spef -corner slow $folder/${name}_slow.spef
    read_spef -corner fast $folder/${name}_fast.spef
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Behind the tree the port delays count from the registers' mean clock
# arrival, which the constraints measure on the parasitics above.
set ::clock_tree_built $tree_built
read_sdc $::env(FIBER_CONSTRAINTS)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# The loads that the constraints set are timed only once the SPEF is read
# again.
if {$parasitics eq "extracted"} {
  read_spef -corner slow $folder/${name}_slow.spef
  read_spef -corner fast $folder/${name}_fast.spef
}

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
# Clock tree
# ------------------------------------------------------------------------------
set latency {}
if {$tree_built} {
  set out [open $folder/${name}_clock.txt w]
  foreach corner {slow fast} {
    with_output_to_variable text { report_clock_latency -scenes $corner -digits 3 }
    puts $out $text
    with_output_to_variable text { report_clock_skew -setup -scenes $corner -digits 3 }
    puts $out $text
    with_output_to_variable text { report_clock_skew -hold -scenes $corner -digits 3 }
    puts $out $text
    lappend latency $corner [format %.3f [mean_clock_arrival clk $corner]]
  }
  close $out
}

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------
set cells        0
set cell_area    0.0
set macro_area   0.0
set hold_cells   0
set hold_area    0.0
set clock_cells  0
set diodes       0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_cells
  }
  if {[string match *antenna* [$master getName]]} {
    incr diodes
  }
}
set core [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set hold_share  [expr {100.0 * $hold_area / $cell_area}]

# ------------------------------------------------------------------------------
# Overflow, routing violations and antennas
# ------------------------------------------------------------------------------
# The logs are read for these, and the tool's wording of each comes from the
# environment.
proc log_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set log [open $file]
  set lines [split [read $log] \n]
  close $log
  return $lines
}

# Placement overflow up to the tree, then the tracks that the global route
# leaves over the adjusted capacity and the edges with no free track
set overflow -
set short    -
set routed   [regexp {^(5_[2-9]|5_route|6_)} $stage]
switch [string index $stage 0] {
  3 {
    foreach line [log_lines $::env(LOG_DIR)/3_3_place_gp.log] {
      regexp $::env(LAYOUT_PLACE_OVERFLOW) $line -> overflow
    }
  }
  5 - 6 {
    foreach line [log_lines $::env(LOG_DIR)/5_1_grt.log] {
      if {[regexp $::env(LAYOUT_ROUTE_OVERFLOW) $line -> overflow short]} {
        continue
      }
      if {[regexp $::env(LAYOUT_ROUTE_OVERFULL) $line -> overflow rest]} {
        set short [expr {[string match "$::env(LAYOUT_FREE_TRACKS)*" $rest] ? 0 : "?"}]
      }
    }
  }
}

set violations -
set antennas   -
if {$routed} {
  foreach line [log_lines $::env(LOG_DIR)/5_2_route.log] {
    regexp $::env(LAYOUT_VIOLATIONS) $line -> violations
  }
  set antennas [check_antennas -report_file $folder/${name}_antennas.txt]
}

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------
set note [expr {[info exists ::env(REPORT_NOTE)] ? $::env(REPORT_NOTE) : ""}]
set summary [format "%-14s %8.3f %9.3f %8.3f %8.3f %8s %10.0f %6d %6.1f %5s  %s  %s" \
  $name $setup_wns $setup_tns $hold_slow $hold_fast $overflow $cell_area $cells \
  $utilization $violations $::env(REPORT_SOURCE) $note]

set record $::env(REPORT_RUNS)
file mkdir [file dirname $record]
if {![file exists $record]} {
  set out [open $record w]
  puts $out [format "%-14s %8s %9s %8s %8s %8s %10s %6s %6s %5s  %-12s  %s" \
    stage wns_ns tns_ns hold_ss hold_ff overflow area_um2 cells util% drc netlist note]
  close $out
}
set out [open $record a]
puts $out [string trimright $summary]
close $out

set out [open $folder/${name}_summary.txt w]
puts $out "mode                 $mode"
puts $out "parasitics           $parasitics"
puts $out "setup WNS, slow      [format %.3f $setup_wns] ns"
puts $out "setup TNS, slow      [format %.3f $setup_tns] ns"
puts $out "hold WNS, slow       [format %.3f $hold_slow] ns"
puts $out "hold WNS, fast       [format %.3f $hold_fast] ns"
foreach {corner value} $latency {
  puts $out [format "%-20s %s ns, mean at the registers" "clock arrival, $corner" $value]
}
puts $out "overflow             $overflow"
puts $out "edges short of tracks $short"
puts $out "routing violations   $violations"
puts $out "antenna violations   $antennas"
puts $out "standard cells       $cells"
puts $out "cell area            [format %.0f $cell_area] um2"
puts $out "hold buffers         $hold_cells, [format %.0f $hold_area] um2, [format %.2f $hold_share] % of the cell area"
puts $out "clock tree cells     $clock_cells"
puts $out "antenna diodes       $diodes"
puts $out "macro area           [format %.0f $macro_area] um2"
puts $out "core area            [format %.0f $core_area] um2"
puts $out "utilization          [format %.1f $utilization] % of the core less macros"
close $out
puts $summary
