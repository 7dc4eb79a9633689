# ------------------------------------------------------------------------------
# handoff_sdc.tcl : one mode's constraints resolved to plain SDC
# ------------------------------------------------------------------------------

set top     $::env(HANDOFF_TOP)
set mode    $::env(SIGNOFF_MODE)
set source  $::env(HANDOFF_SOURCE_SDC)
set target  $::env(HANDOFF_SDC)
set corners {slow typ fast}

# ------------------------------------------------------------------------------
# Design at every corner
# ------------------------------------------------------------------------------
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $top
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# The port delays count from the registers' mean clock arrival, which only a
# propagated tree gives.
set ::clock_tree_built 1
read_sdc $source

# ------------------------------------------------------------------------------
# Mean clock arrival
# ------------------------------------------------------------------------------
set arrivals {}
foreach corner $corners {
  dict set arrivals $corner [mean_clock_arrival clk $corner]
}

# The reference register that the port delays name, and its arrival
set reference ""
set raw ${target}.raw
write_sdc -digits 4 $raw
set in [open $raw]
set text [read $in]
close $in
if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference]} {
  puts "handoff_sdc: no reference pin in the written constraints"
  exit 1
}
if {[regexp -line {^\s*source\s} $text] || [regexp {::env} $text]} {
  puts "handoff_sdc: the written constraints still source a file or read the environment"
  exit 1
}

# midway between early and late, as for the mean
set reference_arrival {}
foreach corner $corners {
  with_output_to_variable report [list report_arrival -scene $corner -digits 6 [get_pins $reference]]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    puts "handoff_sdc: no arrival of $reference at $corner"
    exit 1
  }
  dict set reference_arrival $corner [expr {($early + $late) / 2}]
}

# ------------------------------------------------------------------------------
# Hand-off file
# ------------------------------------------------------------------------------
set period [get_property [get_clocks clk] period]
set out [open $target w]
puts $out "# [string repeat - 78]"
puts $out "# [file tail $target] : $top constraints, $mode mode, all corners"
puts $out "# [string repeat - 78]"
puts $out "# Written by scripts/handoff_sdc.tcl from [file tail $source] with the"
puts $out "# routed netlist and its parasitics loaded. Every value is a number, and"
puts $out "# the clock is propagated."
puts $out "#"
puts $out "# The port delays count from the clock arrival at the reference register"
puts $out "# $reference, the register of this"
puts $out "# layout nearest the mean arrival of all registers at every corner:"
puts $out "#"
puts $out [format "#   %-8s %-22s %-22s" corner "mean arrival (ns)" "reference arrival (ns)"]
foreach corner $corners {
  puts $out [format "#   %-8s %-22.3f %-22.3f" $corner [dict get $arrivals $corner] [dict get $reference_arrival $corner]]
}
puts $out "#"
puts $out [format "# Clock period %.4f ns." $period]
puts $out ""
puts -nonewline $out $text
close $out
file delete $raw

foreach corner $corners {
  puts [format "mean arrival %-5s %.3f ns, reference %.3f ns" $corner [dict get $arrivals $corner] [dict get $reference_arrival $corner]]
}
puts "wrote $target"
