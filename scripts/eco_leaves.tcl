# ------------------------------------------------------------------------------
# eco_leaves.tcl : loads, slew and arrival of the leaves a fix joined
# ------------------------------------------------------------------------------

set report $::env(FLAT_REPORT)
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

say "leaves of $::env(FLAT_TOP), $::env(SIGNOFF_MODE) mode, $::env(FLAT_CORNER) corner, max rise"

# Inputs
foreach path [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SDC) $::env(FLAT_SPEF)] {
  if {![file isfile $path]} {
    say "missing $path"
    finish 2 "LEAVES FAIL (missing inputs)"
  }
}
foreach path $::env(FLAT_LIBERTY) {
  read_liberty $path
}
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
if {![link_design -no_black_boxes $::env(FLAT_TOP)]} {
  finish 2 "LEAVES FAIL (cells without a model)"
}
set ::clock_tree_built 1
foreach path $::env(FLAT_SDC) {
  read_sdc $path
}
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_SPEF)

# Each leaf's driver and loads
set failed 0
foreach name $::env(LEAF_NETS) {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    say "net $name: not in the design"
    set failed 1
    continue
  }
  set loads {}
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      lappend loads $pin
    }
  }
  if {$driver eq ""} {
    say "net $name: no driver"
    set failed 1
    continue
  }
  say [format "net %s: %d loads, driver %s" $name [llength $loads] [get_full_name $driver]]
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $loads] {
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$arrival eq "" || $slew eq ""} {
      say "  [get_full_name $pin]: not timed"
      set failed 1
      continue
    }
    if {[string match -nocase *inf* $arrival]} {
      say [format "  %-52s constant in this mode" [get_full_name $pin]]
      continue
    }
    say [format "  %-52s arrival %7.3f ns  slew %7.3f ns" [get_full_name $pin] $arrival $slew]
  }
}
if {$failed} {
  finish 1 "LEAVES FAIL"
}
finish 0 "LEAVES DONE"
