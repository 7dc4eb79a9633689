# ------------------------------------------------------------------------------
# endpoints.tcl : setup slack of every endpoint below a bound
# ------------------------------------------------------------------------------

set top        $::env(FLAT_TOP)
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : ""}]
set bound      $::env(ENDPOINT_SLACK_MAX)
set list_file  $::env(ENDPOINT_LIST)

proc stop {text} {
  puts "ENDPOINTS FAIL ($text)"
  exit 2
}

# Inputs
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_SPEF)]
if {$partitions ne ""} {
  lappend inputs $::env(FLAT_PARTITION_SPEF)
}
foreach path $inputs {
  if {![file isfile $path]} {
    stop "missing $path"
  }
}

foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
if {![link_design -no_black_boxes $top]} {
  stop "cells without a model"
}

# Constraints and parasitics
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# One path an endpoint, worst first
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
             -slack_max $bound]
file mkdir [file dirname $list_file]
set out [open $list_file w]
puts $out "# setup slack below $bound ns of $top, $::env(SIGNOFF_MODE) mode, $::env(FLAT_CORNER) corner, [file tail $::env(FLAT_SDC)]"
puts $out "# worst [format %.3f [worst_slack -max]] ns, total [format %.3f [total_negative_slack -max]] ns"
foreach path $paths {
  puts $out [format "%8.3f %s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Registers named in ENDPOINT_WATCH are listed whatever their slack, with the
# worst of each name's endpoints
if {[info exists ::env(ENDPOINT_WATCH)]} {
  foreach pattern $::env(ENDPOINT_WATCH) {
    set count 0
    set worst ""
    foreach cell [get_cells *] {
      if {![string match $pattern [get_full_name $cell]]} {
        continue
      }
      foreach path [find_timing_paths -path_delay max -to [get_pins -of_objects $cell -filter "name == D"]] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        incr count
      }
    }
    if {$count == 0} {
      close $out
      stop "no timed endpoint matches $pattern"
    }
    puts $out [format "# watched %s: %d endpoints, worst %.3f ns" $pattern $count $worst]
    puts [format "watched %s: %d endpoints, worst %.3f ns" $pattern $count $worst]
  }
}
close $out
puts "ENDPOINTS [llength $paths] below $bound ns"
