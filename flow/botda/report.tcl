# ------------------------------------------------------------------------------
# report.tcl : timing, clock, size and run record of a stage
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
set placed     [expr {[string index $stage 0] >= 3}]
set tree_built [expr {[string index $stage 0] >= 4}]
set block      [ord::get_db_block]
file mkdir $folder

proc microns2 {value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($value) / $dbu / $dbu}]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Routed stages are extracted and read at the corners' own capacitance, which
# sign-off takes 12% above nominal at the slow corner and 12% below at the
# fast one. Before routing, the drawn clock trunk is extracted alone and the
# other nets are estimated.
proc scaled_spef {source target scale} {
  set in [open $source]
  set text [read $in]
  close $in
  set out [open $target w]
  puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $out
}

set trunk_nets {}
foreach net_name $::env(TRUNK_NETS) {
  if {[$block findNet $net_name] ne "NULL" && [[$block findNet $net_name] getWire] ne "NULL"} {
    lappend trunk_nets $net_name
  }
}

proc read_parasitics {kind folder name trunk_nets} {
  switch $kind {
    placement - global_route {
      estimate_parasitics -[expr {$kind eq "placement" ? "placement" : "global_routing"}]
      if {[llength $trunk_nets]} {
        extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[env_var_or_empty TREE_EXTRACT_ARGS]
        write_spef -nets $trunk_nets $folder/${name}_trunk.spef
        read_spef $folder/${name}_trunk.spef
      }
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
}

if {$placed} {
  read_parasitics $parasitics $folder $name $trunk_nets
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Behind the tree the port delays count from the registers' mean clock
# arrival, so the committed constraints are read once the clocks propagate.
set ::clock_tree_built $tree_built
read_sdc $::env(TOP_CONSTRAINTS)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$parasitics eq "extracted"} {
  read_spef -corner slow $folder/${name}_slow.spef
  read_spef -corner fast $folder/${name}_fast.spef
}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
# Before placement the cells have no places, so only placed stages are timed.
if {$placed} {
  set setup_wns [format %.3f [worst_slack -max -scene slow]]
  set setup_tns [format %.3f [total_negative_slack -max -scene slow]]
  set hold_slow [format %.3f [worst_slack -min -scene slow]]
  set hold_fast [format %.3f [worst_slack -min -scene fast]]

  report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 \
    -format full -fields {fanout capacitance slew} -digits 3 > $folder/${name}_setup.txt
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format full -fields {fanout capacitance slew} -digits 3 > $folder/${name}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $folder/${name}_limits.txt
} else {
  lassign {- - - -} setup_wns setup_tns hold_slow hold_fast
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
# A partition's registers lie behind its clock pin by the clock tree paths of
# its timing view (earliest and latest register), at the pin's slew. Skew is
# the spread of the late arrivals over the spine's registers, its SRAMs and
# the partitions' registers.
source $::env(DESIGN_DIR)/latency.tcl

proc spread {values} {
  set values [lsort -real $values]
  return [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

set clock_lines {}
set clock_figures {}
if {$tree_built} {
  foreach corner {slow fast} {
    set view [partition_view $corner]
    set spine {}
    foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
      if {![get_property [$pin instance] is_macro]} {
        lappend spine [late_arrival [get_full_name $pin] $corner]
      }
    }
    set srams {}
    foreach inst [$block getInsts] {
      if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        lappend srams [late_arrival [$inst getName]/A_CLK $corner]
      }
    }
    set fiber_early {}
    set fiber_late {}
    foreach index {0 1 2 3} {
      set pin   u_fiber$index/clk
      set slew  [get_property [get_pins $pin] slew_max]
      set at    [late_arrival $pin $corner]
      lappend fiber_early [expr {$at + [view_insertion $view min_clock_tree_path $slew]}]
      lappend fiber_late  [expr {$at + [view_insertion $view max_clock_tree_path $slew]}]
    }
    set taps {}
    foreach inst [$block getInsts] {
      if {[string match clk_tap_* [$inst getName]]} {
        lappend taps [late_arrival [$inst getName]/A $corner]
      }
    }

    lassign [spread $spine] spine_min spine_mean spine_max
    lassign [spread $srams] sram_min sram_mean sram_max
    set fiber_min [tcl::mathfunc::min {*}$fiber_early]
    set fiber_max [tcl::mathfunc::max {*}$fiber_late]
    set fiber_mean [expr {([tcl::mathop::+ {*}$fiber_early] + [tcl::mathop::+ {*}$fiber_late]) / 8.0}]
    set insertion [tcl::mathfunc::max $spine_max $sram_max $fiber_max]
    set skew [expr {$insertion - [tcl::mathfunc::min $spine_min $sram_min $fiber_min]}]
    set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]

    lappend clock_lines [format "%-6s %-18s %8.3f %8.3f %8.3f" $corner "spine registers" $spine_min $spine_mean $spine_max]
    lappend clock_lines [format "%-6s %-18s %8.3f %8.3f %8.3f" $corner "spine SRAMs" $sram_min $sram_mean $sram_max]
    lappend clock_lines [format "%-6s %-18s %8.3f %8.3f %8.3f" $corner "partition registers" $fiber_min $fiber_mean $fiber_max]
    lappend clock_lines [format "%-6s %-18s %8.3f %8.3f %8.3f" $corner "tap inputs" {*}[spread $taps]]
    dict set clock_figures $corner [list $insertion $skew $tap_spread]
  }

  set out [open $folder/${name}_clock.txt w]
  puts $out "Late clock arrival (ns from the clk port), mode $mode"
  puts $out ""
  puts $out [format "%-6s %-18s %8s %8s %8s" corner sinks min mean max]
  puts $out [join $clock_lines \n]
  puts $out ""
  puts $out [format "%-6s %10s %8s %10s" corner insertion skew tap_spread]
  dict for {corner figures} $clock_figures {
    puts $out [format "%-6s %10.3f %8.3f %10.3f" $corner {*}$figures]
  }
  close $out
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
set hold_cells  0
set hold_area   0.0
set clock_cells 0
set diodes      0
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
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match clkbuf* [$inst getName]] || [string match clk_* [$inst getName]]} {
    incr clock_cells
  }
  if {[string match *antenna* [$master getName]]} {
    incr diodes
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
set utilization [format %.1f [expr {100.0 * $spine_cells / $spine_rows}]]
set hold_share  [format %.2f [expr {100.0 * $hold_area / $cell_area}]]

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

set overflow -
set short    -
set routed   [regexp {^(5_[2-9]|5_route|6_)} $stage]
switch [string index $stage 0] {
  3 - 4 {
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
set note   [expr {[info exists ::env(REPORT_NOTE)] ? $::env(REPORT_NOTE) : ""}]
set header [format "%-12s %8s %9s %8s %8s %8s %5s %10s %6s  %-12s  %s" \
  stage wns_ns tns_ns hold_ss hold_ff overflow drc area_um2 cells netlist note]
set summary [format "%-12s %8s %9s %8s %8s %8s %5s %10.0f %6d  %-12s  %s" \
  $name $setup_wns $setup_tns $hold_slow $hold_fast $overflow $violations $cell_area $cells \
  $::env(REPORT_SOURCE) $note]

# A record begun with other columns gets the current header before the line.
set record $::env(REPORT_RUNS)
file mkdir [file dirname $record]
set last_header ""
if {[file exists $record]} {
  foreach line [log_lines $record] {
    if {[string match "stage *" $line]} {
      set last_header $line
    }
  }
}
set out [open $record a]
if {$last_header ne $header} {
  puts $out $header
}
puts $out [string trimright $summary]
close $out

set out [open $folder/${name}_summary.txt w]
puts $out "mode                  $mode"
puts $out "parasitics            $parasitics"
puts $out "setup WNS, slow       $setup_wns ns"
puts $out "setup TNS, slow       $setup_tns ns"
puts $out "hold WNS, slow        $hold_slow ns"
puts $out "hold WNS, fast        $hold_fast ns"
dict for {corner figures} $clock_figures {
  lassign $figures insertion skew tap_spread
  puts $out [format "%-21s %.3f ns" "insertion, $corner" $insertion]
  puts $out [format "%-21s %.3f ns" "skew, $corner" $skew]
  puts $out [format "%-21s %.3f ns" "tap spread, $corner" $tap_spread]
}
puts $out "overflow              $overflow"
puts $out "edges short of tracks $short"
puts $out "routing violations    $violations"
puts $out "antenna violations    $antennas"
puts $out "standard cells        $cells"
puts $out "cell area             [format %.0f $cell_area] um2"
puts $out "hold buffers          $hold_cells, [format %.0f $hold_area] um2, $hold_share % of the cell area"
puts $out "clock tree cells      $clock_cells"
puts $out "antenna diodes        $diodes"
puts $out "spine cell area       [format %.0f $spine_cells] um2"
puts $out "spine row area        [format %.0f $spine_rows] um2"
puts $out "spine utilization     $utilization %"
close $out
puts $summary
