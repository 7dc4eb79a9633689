# ------------------------------------------------------------------------------
# latency.tcl : clock arrivals and the partitions' view insertion
# ------------------------------------------------------------------------------

# Clock tree path of a partition's timing view (min_clock_tree_path or
# max_clock_tree_path, rising edge) at the slew that its clock pin sees
proc view_insertion {lib_file kind slew} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  set at [string first "timing_type : $kind" $text]
  if {$at < 0} {
    utl::error FLW 986 "No $kind in $lib_file."
  }
  if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} [string range $text $at end] -> template delays]} {
    utl::error FLW 987 "No rising table for $kind in $lib_file."
  }
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template]
  if {![regexp $pattern $text -> slews]} {
    utl::error FLW 988 "No index of $template in $lib_file."
  }
  set slews  [split [string map {" " ""} $slews] ,]
  set delays [split [string map {" " ""} $delays] ,]

  if {$slew <= [lindex $slews 0]} {
    return [lindex $delays 0]
  }
  for {set i 1} {$i < [llength $slews]} {incr i} {
    set low  [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    if {$slew <= $high} {
      set first [lindex $delays [expr {$i - 1}]]
      set share [expr {($slew - $low) / ($high - $low)}]
      return [expr {$first + $share * ([lindex $delays $i] - $first)}]
    }
  }
  return [lindex $delays end]
}

# The partition view of a corner, among the corner's Liberty files
proc partition_view {corner} {
  set view [lsearch -inline [split $::env([string toupper $corner]_LIB_FILES)] *botda_fiber*]
  if {$view eq ""} {
    utl::error FLW 989 "No partition view at the $corner corner."
  }
  return $view
}

# Late arrival of the rising clock edge at a pin
proc late_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 990 "No rising clock arrival at $pin."
  }
  return $late
}
