# ------------------------------------------------------------------------------
# partition_clock.tcl : partition's mean clock latency against its view
# ------------------------------------------------------------------------------

# The top matches the spine to the partitions' mean register arrival, but a
# partition's timing view gives only its earliest and latest clock tree
# paths. This session times the partition alone on its own parasitics, as
# its views were written (no driving cell), and gives the mean arrival at
# its registers less the middle of the view's two paths at the same slew.
# The top adds that offset to the view's middle.

foreach path $::env(PARTITION_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(PARTITION_NETLIST)
link_design botda_fiber

set ::clock_tree_built 1
set sdc [open $::env(PARTITION_SDC)]
set text [read $sdc]
close $sdc
set filtered [file join [file dirname $::env(PARTITION_REPORT)] partition_clock.sdc]
set out [open $filtered w]
puts $out [join [lsearch -all -inline -not [split $text \n] {set_driving_cell*}] \n]
close $out
read_sdc $filtered
set_propagated_clock [all_clocks]
read_spef $::env(PARTITION_SPEF)

source flow/botda/latency.tcl

# Registers' mean late rise, from the clock port
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    continue
  }
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  puts "PARTITION CLOCK FAIL (no clocked register)"
  exit 2
}
set mean [expr {$total / $count}]
set port [get_property [get_ports clk] arrival_max_rise]
set slew [get_property [get_ports clk] slew_max]

set view   $::env(PARTITION_VIEW)
set middle [expr {([view_insertion $view min_clock_tree_path $slew] \
  + [view_insertion $view max_clock_tree_path $slew]) / 2.0}]
set offset [expr {$mean - $port - $middle}]

set report [open $::env(PARTITION_REPORT) w]
puts $report [format "registers            %8d" $count]
puts $report [format "mean arrival         %8.4f ns" [expr {$mean - $port}]]
puts $report [format "view middle          %8.4f ns  at a slew of %.4f ns" $middle $slew]
puts $report [format "offset               %8.4f ns" $offset]
close $report
puts [format "partition clock offset %.4f ns over %d registers" $offset $count]
exit 0
