# ------------------------------------------------------------------------------
# flat_timing.tcl : flat timing across the top and its partitions
# ------------------------------------------------------------------------------

set corner     $::env(FLAT_CORNER)
set mode       $::env(SIGNOFF_MODE)
set top        $::env(FLAT_TOP)
set report     $::env(FLAT_REPORT)
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : ""}]
set tap_pins   [expr {[info exists ::env(FLAT_TAP_PINS)] ? $::env(FLAT_TAP_PINS) : ""}]

# Release 1.3 tightens the skew, matches the levels' latency, keeps a hold
# reserve on the chain hops and times the scan lockup latches. An empty
# FLAT_MAX_MATCH reports the levels' mean arrivals without a limit.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return $default
}
set max_insertion  5.1
set max_skew       [setting FLAT_MAX_SKEW 0.6]
set max_tap_spread 0.100
set max_match      [setting FLAT_MAX_MATCH ""]
set hop_reserve    [setting FLAT_HOP_RESERVE ""]
set lockup_pattern [setting FLAT_LOCKUP ""]

set lines {}
set missed {}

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

proc judge {name value limit unit {where ""}} {
  global missed
  set text [format "%-28s %8.3f %s (limit %s)" $name $value $unit $limit]
  if {$where ne ""} {
    append text "  $where"
  }
  if {$value > $limit} {
    lappend missed $name
    append text "  MISSED"
  }
  say $text
}

proc slack_line {name value {reserve ""}} {
  global missed
  set text [format "%-28s %8.3f ns" $name $value]
  set floor 0
  if {$reserve ne ""} {
    set floor $reserve
    append text " (reserve $reserve)"
  }
  if {$value < $floor} {
    lappend missed $name
    append text "  MISSED"
  }
  say $text
}

proc none_of {name items} {
  global missed
  set text [format "%-28s %8d" $name [llength $items]]
  if {[llength $items]} {
    lappend missed $name
    append text "  MISSED, such as [lindex $items 0]"
  }
  say $text
}

say "flat timing of $top, $mode mode, $corner corner"

foreach {name value} [list FLAT_MAX_SKEW $max_skew FLAT_MAX_MATCH $max_match FLAT_HOP_RESERVE $hop_reserve] {
  if {$value ne "" && ![string is double -strict $value]} {
    finish 2 "FLAT TIMING FAIL ($name is not a number: $value)"
  }
}
if {[info exists ::env(FLAT_MAX_MATCH)] && $partitions eq ""} {
  finish 2 "FLAT TIMING FAIL (a latency match needs the partitions named)"
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# A level without its netlist or parasitics can't be timed, so the run stops
# there rather than time it with wires of no length.
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_SPEF)]
if {$partitions ne ""} {
  lappend inputs $::env(FLAT_PARTITION_SPEF)
}
set absent {}
foreach path $inputs {
  if {![file isfile $path]} {
    lappend absent $path
  }
}
if {$::env(FLAT_SPEF) eq "" || ($partitions ne "" && $::env(FLAT_PARTITION_SPEF) eq "")} {
  lappend absent "(a level's parasitics are not named)"
}
if {[llength $absent]} {
  foreach path $absent {
    say "missing $path"
  }
  finish 2 "FLAT TIMING FAIL (missing inputs)"
}

foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
  say "netlist    $path"
}
if {![link_design -no_black_boxes $top]} {
  finish 2 "FLAT TIMING FAIL (cells without a model)"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival, which the
# constraints look up once they know that the tree is built.
set ::clock_tree_built 1
foreach path $::env(FLAT_SDC) {
  read_sdc $path
  say "constraints $path"
}
set_propagated_clock [all_clocks]

read_spef $::env(FLAT_SPEF)
say "parasitics $::env(FLAT_SPEF)"
foreach instance $partitions {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
  say "parasitics $::env(FLAT_PARTITION_SPEF) at $instance"
}

# Unread SRAM outputs drive nets without loads, which need no parasitics.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
none_of "unannotated loaded nets" $unannotated

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------
slack_line "setup WNS" [worst_slack -max]
slack_line "setup TNS" [total_negative_slack -max]
slack_line "hold WNS"  [worst_slack -min]
slack_line "hold TNS"  [total_negative_slack -min]

# ------------------------------------------------------------------------------
# Chain hops
# ------------------------------------------------------------------------------
# Each partition's inner edge faces either the spine or the next partition
# toward it, so these pins carry every hop between levels.
foreach instance $partitions {
  foreach {direction names} {
    out {ichn_up_data[*] ichn_up_valid ichn_dn_credit}
    in  {ichn_dn_data[*] ichn_dn_valid ichn_up_credit}
  } {
    set pins [get_pins -quiet [lmap name $names { string cat $instance / $name }]]
    if {$pins eq ""} {
      finish 2 "FLAT TIMING FAIL ($instance has no inner-edge pins)"
    }
    set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      say [format "%-28s no timed path" "hop $instance $direction"]
      lappend missed "hop $instance $direction"
      continue
    }
    set path [lindex $paths 0]
    slack_line "hop $instance $direction, hold" [get_property $path slack] $hop_reserve
    say "    [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

# ------------------------------------------------------------------------------
# ADC inputs
# ------------------------------------------------------------------------------
# The top's ADC budget counts from the mean clock arrival at the registers,
# so hold at the partitions' pin registers shows whether the partitions'
# negative minimum covers the tap spread and branch variation.
foreach instance $partitions {
  set pins [get_pins -quiet [lmap name {adc_sample[*] adc_trigger} { string cat $instance / $name }]]
  if {$pins eq ""} {
    finish 2 "FLAT TIMING FAIL ($instance has no ADC pins)"
  }
  set paths [find_timing_paths -path_delay min -through $pins -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    say [format "%-28s no timed path" "adc $instance"]
    lappend missed "adc $instance"
    continue
  }
  slack_line "adc $instance, hold" [get_property [lindex $paths 0] slack]
}

# ------------------------------------------------------------------------------
# Scan lockup latches
# ------------------------------------------------------------------------------
# Each latch closes on the rising clock at its gate and opens on the falling
# one, so both arrivals are listed. The partition pin is found by following
# the latch output through single-input cells, since hold repair may have put
# buffers behind it, and through the data input of the scan_en select ahead
# of the partition.
proc partition_pin_after {pin} {
  global partitions
  set visited {}
  set pins [list $pin]
  for {set depth 0} {$depth < 16 && [llength $pins]} {incr depth} {
    set next {}
    foreach driver $pins {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq "" || [dict exists $visited [get_full_name $net]]} {
        continue
      }
      dict set visited [get_full_name $net] 1
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        foreach instance $partitions {
          if {[string match "$instance/scan_in\\\[*" $name]} {
            return $load
          }
        }
        if {[get_property $load is_hierarchical]} {
          continue
        }
        set cell [get_cells -of_objects $load]
        if {[llength [get_pins -of_objects $cell -filter "direction == input"]] == 1
            || ([string match sg13g2_mux2_* [get_property $cell ref_name]] && [get_property $load lib_pin_name] eq "A1")} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
  return ""
}

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# The pattern may also match the latches' tie cells, which are left out.
if {$lockup_pattern ne ""} {
  set level_sensitive {}
  foreach cell [all_registers -level_sensitive -cells] {
    dict set level_sensitive [get_full_name $cell] 1
  }
  set latches {}
  set others 0
  foreach cell [get_cells -quiet $lockup_pattern] {
    if {[dict exists $level_sensitive [get_full_name $cell]]} {
      lappend latches [get_full_name $cell]
    } else {
      incr others
    }
  }
  set latches [lsort $latches]
  if {![llength $latches]} {
    finish 2 "FLAT TIMING FAIL (no lockup latch matches $lockup_pattern)"
  }
  say [format "%-28s %8d, and %d other cells left out" "lockup latches $lockup_pattern" [llength $latches] $others]
  say [format "%-28s %9s %9s %8s %8s  %s" "lockup latch" "gate rise" "gate fall" "D hold" "Q hold" "partition pin"]
  foreach name $latches {
    set gate   [get_pins -quiet $name/GATE_N]
    set input  [get_pins -quiet $name/D]
    set output [get_pins -quiet $name/Q]
    if {$gate eq "" || $input eq "" || $output eq ""} {
      say [format "%-28s  MISSED (no GATE_N, D and Q, so not an active-low latch)" $name]
      lappend missed "lockup $name"
      continue
    }

    set faults {}
    set rise [get_property $gate arrival_max_rise]
    set fall [get_property $gate arrival_max_fall]
    foreach edge {rise fall} {
      set value [set $edge]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        set $edge ""
        lappend faults "no clock $edge"
      }
    }

    set into [worst_hold -to $input]
    if {$into eq ""} {
      lappend faults "no timed path into D"
    } elseif {$into < 0} {
      lappend faults "D hold"
    }

    set target [partition_pin_after $output]
    set beyond ""
    if {$target eq ""} {
      set target_name "(none)"
      lappend faults "Q reaches no partition scan input"
    } else {
      set target_name [get_full_name $target]
      set beyond [worst_hold -through $output -through $target]
      if {$beyond eq "" && $mode eq "func"} {
        set target_name "$target_name, not timed: scan_en is held low"
      } elseif {$beyond eq ""} {
        lappend faults "no timed path from Q"
      } elseif {$beyond < 0} {
        lappend faults "Q hold"
      }
    }

    set columns {}
    foreach value [list $rise $fall $into $beyond] {
      lappend columns [if {$value eq ""} {string cat -} {format %.3f $value}]
    }
    set text [format "%-28s %9s %9s %8s %8s  %s" $name {*}$columns $target_name]
    if {[llength $faults]} {
      lappend missed "lockup $name"
      append text "  MISSED ([join $faults {, }])"
    }
    say $text
  }
}

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------
# Every flop and SRAM clock pin counts. Skew is the spread of the late
# arrivals, so the 5% derate between early and late does not count as skew.
# Spare flops have their clock pins tied low until a fix uses them, so a
# clock pin on a tie cell's net is counted apart.
proc tied {pin} {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
      return 1
    }
  }
  return 0
}

# The levels' means take the same pins, a pin below a partition instance
# counting for the partitions and any other for the spine.
proc level_of {name} {
  global partitions
  foreach instance $partitions {
    if {[string match "$instance/*" $name]} {
      return partition
    }
  }
  return spine
}

proc is_memory {pin} {
  global memory_of
  set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  set key [get_full_name $cell]
  if {![info exists memory_of($key)]} {
    set memory_of($key) [expr {[get_property $cell is_memory] ? 1 : 0}]
  }
  return $memory_of($key)
}

set latest  -1e30
set earliest 1e30
set unclocked {}
set tied_pins 0
foreach level {spine partition} {
  set arrival_sum($level) 0.0
  set flop_count($level) 0
  set memory_count($level) 0
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[tied $pin]} {
    incr tied_pins
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[info exists ::env(FLAT_MAX_MATCH)]} {
    set level [level_of [get_full_name $pin]]
    set arrival_sum($level) [expr {$arrival_sum($level) + $arrival}]
    if {[is_memory $pin]} {
      incr memory_count($level)
    } else {
      incr flop_count($level)
    }
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin [get_full_name $pin]
  }
}
none_of "clock pins without a clock" $unclocked
say [format "%-28s %8d" "clock pins tied low" $tied_pins]
if {$latest > -1e30} {
  judge "insertion delay" $latest $max_insertion ns "at $latest_pin"
  say [format "%-28s %8.3f ns  at %s" "earliest clock arrival" $earliest $earliest_pin]
  judge "skew" [expr {$latest - $earliest}] $max_skew ns
}

# ------------------------------------------------------------------------------
# Latency of the levels
# ------------------------------------------------------------------------------
if {[info exists ::env(FLAT_MAX_MATCH)]} {
  foreach level {spine partition} {
    set count [expr {$flop_count($level) + $memory_count($level)}]
    if {$count == 0} {
      finish 2 "FLAT TIMING FAIL (no clocked $level register)"
    }
    set mean($level) [expr {$arrival_sum($level) / $count}]
    say [format "%-28s %8.3f ns  over %d flops and %d SRAM clock pins" "$level mean clock arrival" \
         $mean($level) $flop_count($level) $memory_count($level)]
  }
  set difference [expr {$mean(spine) - $mean(partition)}]
  if {$max_match ne ""} {
    judge "mean arrival difference" [expr {abs($difference)}] $max_match ns \
      [format "spine minus partitions %+.3f ns" $difference]
  } else {
    say [format "%-28s %8.3f ns  spine minus partitions, no limit" "mean arrival difference" $difference]
  }
}

# ------------------------------------------------------------------------------
# H-tree taps
# ------------------------------------------------------------------------------
# The spread is held at the slow corner and only reported at the others.
if {[llength $tap_pins]} {
  set arrivals {}
  foreach name $tap_pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      finish 2 "FLAT TIMING FAIL (no tap pin $name)"
    }
    set arrival [get_property $pin arrival_max_rise]
    say [format "%-28s %8.3f ns" "tap $name" $arrival]
    lappend arrivals $arrival
  }
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  if {$corner eq "slow"} {
    judge "tap spread" $spread $max_tap_spread ns
  } else {
    say [format "%-28s %8.3f ns" "tap spread" $spread]
  }
}

if {[llength $missed]} {
  finish 1 "FLAT TIMING FAIL ([llength $missed] missed)"
}
finish 0 "FLAT TIMING PASS"
