# ------------------------------------------------------------------------------
# reset_timing.tcl : synchronized reset arrival, depth and slack
# ------------------------------------------------------------------------------

set corner   $::env(FLAT_CORNER)
set top      $::env(FLAT_TOP)
set report   $::env(FLAT_REPORT)
set sources  $::env(RESET_SOURCES)
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : ""}]

set lines {}

proc say {text} {
  global lines
  puts $text
  lappend lines $text
}

proc finish {status verdict} {
  global lines report
  say $verdict
  file mkdir [file dirname $report]
  set out [open $report w]
  puts $out [join $lines "\n"]
  close $out
  exit $status
}

say "synchronized reset of $top, $::env(SIGNOFF_MODE) mode, $corner corner"

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_SPEF)]
if {$partitions ne ""} {
  lappend inputs $::env(FLAT_PARTITION_SPEF)
}
foreach path $inputs {
  if {![file isfile $path]} {
    say "missing $path"
    finish 2 "RESET REPORT FAIL (missing inputs)"
  }
}

foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
if {![link_design -no_black_boxes $top]} {
  finish 2 "RESET REPORT FAIL (cells without a model)"
}

set ::clock_tree_built 1
foreach path $::env(FLAT_SDC) {
  read_sdc $path
}
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}

# ------------------------------------------------------------------------------
# Each synchronizer's second stage and the pins it resets
# ------------------------------------------------------------------------------
# A path from the second stage's clock pin ends on a reset pin (recovery and
# removal) or on a data pin that reads the reset. Depth counts the cells
# between the stage and the latest reset pin, the bypass mux included.
say [format "%-34s %6s %5s %9s %9s %9s" source pins depth arrival recovery removal]
set failed 0
foreach source $sources {
  set flop [get_cells -quiet $source]
  if {[llength $flop] != 1} {
    say "no single register matches $source"
    set failed 1
    continue
  }
  set clock_pin [get_pins -of_objects $flop -filter "direction == input && is_clock == 1"]

  set late [find_timing_paths -from $clock_pin -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -sort_by_slack]
  set early [find_timing_paths -from $clock_pin -path_delay min -group_path_count 100000 \
             -endpoint_path_count 1 -sort_by_slack]

  set reset_paths {}
  set latest -1e9
  set latest_path ""
  set recovery 1e9
  foreach path $late {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "RESET_B"} {
      continue
    }
    lappend reset_paths $path
    set arrival [get_property $path arrival]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_path $path
    }
    set recovery [expr {min($recovery, [get_property $path slack])}]
  }
  set removal 1e9
  foreach path $early {
    if {[get_property [get_property $path endpoint] lib_pin_name] eq "RESET_B"} {
      set removal [expr {min($removal, [get_property $path slack])}]
    }
  }
  if {![llength $reset_paths]} {
    say "no reset pin is timed from $source"
    set failed 1
    continue
  }

  set depth 0
  foreach point [lrange [get_property $latest_path points] 2 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  say [format "%-34s %6d %5d %9.3f %9.3f %9.3f" [get_full_name $flop] [llength $reset_paths] \
       $depth $latest $recovery $removal]
  say "  latest pin [get_full_name [get_property $latest_path endpoint]]"
}

# Slack is judged by sign-off. This report fails only where a source or its
# reset pins can't be found.
if {$failed} {
  finish 1 "RESET REPORT FAIL"
}
finish 0 "RESET REPORT DONE"
