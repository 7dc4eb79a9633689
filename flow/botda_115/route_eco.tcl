# ------------------------------------------------------------------------------
# route_eco.tcl : latency trim and last repairs on the routed top (release 2.1)
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
foreach name $::env(TRUNK_NETS) {
  [$block findNet $name] setSpecial
}
source flow/botda13/latency.tcl

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# The slow corner reads the extraction at 12% more capacitance, as sign-off
# does.
proc read_extraction {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(REPORTS_DIR)/${name}.spef
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $nominal]
    set text [read $in]
    close $in
    set out [open $::env(REPORTS_DIR)/${name}_$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $::env(REPORTS_DIR)/${name}_$corner.spef
  }
}

set_propagated_clock [all_clocks]
read_extraction route_trim

# ------------------------------------------------------------------------------
# Latency trim
# ------------------------------------------------------------------------------
# The clock-tree stage matched the spine's taps on estimated wires. Here each
# tap's delay chain is sized again on the extracted wires: every buffer of
# the chain takes each size of the list, with the chain's length and nets
# kept, and the sizes that land nearest the partitions are kept. Only the
# last four buffers are sized, because the eight of a long chain would take
# 65,536 trials.
proc gap {tap} {
  global spine_taps
  set figures [latencies slow]
  return [expr {[lindex $figures end] - [lindex $figures [lsearch $spine_taps $tap]]}]
}

proc size_sets {count sizes} {
  if {$count == 0} {
    return [list {}]
  }
  set sets {}
  foreach rest [size_sets [expr {$count - 1}] $sizes] {
    foreach size $sizes {
      lappend sets [concat $rest $size]
    }
  }
  return $sets
}

unset_dont_touch [get_cells -quiet clk_*_delay*]
set record {}
set changed 0
foreach tap $spine_taps {
  set chain [chain_of $tap]
  set start [gap $tap]
  lappend record [format "%-6s %-40s %8.3f" $tap "routed [string map {sg13g2_ {}} $chain]" $start]
  set best $chain
  set best_gap $start
  set kept [expr {max(0, [llength $chain] - 4)}]
  set head [lrange $chain 0 [expr {$kept - 1}]]
  foreach tail [size_sets [expr {[llength $chain] - $kept}] $::env(SPINE_TRIM_SIZES)] {
    set sizes [concat $head $tail]
    if {$sizes eq $chain} {
      continue
    }
    foreach size $sizes index [lsearch -all $sizes *] {
      replace_cell clk_${tap}_delay$index $size
    }
    set trial [gap $tap]
    lappend record [format "%-6s %-40s %8.3f" $tap [string map {sg13g2_ {}} $sizes] $trial]
    if {abs($trial) < abs($best_gap) - $::env(SPINE_TRIM_GAIN)} {
      set best $sizes
      set best_gap $trial
    }
  }
  foreach size $best index [lsearch -all $best *] {
    replace_cell clk_${tap}_delay$index $size
  }
  if {$best ne $chain} {
    incr changed
  }
  lappend record [format "%-6s %-40s %8.3f" $tap "kept [string map {sg13g2_ {}} $best]" $best_gap]
  utl::info FLW 993 "Delay chain of the $tap tap after routing: [string map {sg13g2_ {}} $best], [format %.3f $best_gap] ns early."
}

set out [open $::env(REPORTS_DIR)/route_trim.txt w]
puts $out "Partitions' mean late clock arrival less each spine tap's, slow corner, extracted (ns)"
puts $out ""
puts $out [format "%-6s %-40s %8s" tap sizes early]
puts $out [join $record \n]
close $out

# ------------------------------------------------------------------------------
# ECO route of the resized buffers
# ------------------------------------------------------------------------------
# A resized buffer is legalized among its neighbours, and the nets of every
# cell that moved are routed again, then the rows are filled again.
if {$changed} {
  remove_fillers
  set moved {}
  foreach inst [$block getInsts] {
    dict set before $inst [$inst getLocation]
  }
  global_route -start_incremental
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $before $inst] && [dict get $before $inst] ne [$inst getLocation]} {
      lappend moved $inst
    }
  }
  foreach tap $spine_taps {
    foreach inst [$block getInsts] {
      if {[string match clk_${tap}_delay* [$inst getName]]} {
        lappend moved $inst
      }
    }
  }
  foreach inst [lsort -unique $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/route_trim_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 994 "[llength [lsort -unique $moved]] cells routed again after the trim."
}

# ------------------------------------------------------------------------------
# Limits and setup
# ------------------------------------------------------------------------------
# The repair extracts at nominal capacitance, which the slow corner takes 12%
# higher, so it holds edges to a tighter slew limit than the specification's.
# The reset tree's nets are opened to the repair too: a level-two net of the
# spine's tree runs from the body round the north SRAM to the band, and
# left as built its far loads saw 1.21 ns at the slow corner.
set_max_transition $::env(ECO_MAX_SLEW) [current_design]
set reset_nets [get_nets -quiet $::env(RESET_TREE_PREFIX)*]
unset_dont_touch $reset_nets
source $::env(ROUTE_REPAIR_TCL)
set_dont_touch $reset_nets
set_dont_touch [get_cells -quiet clk_*_delay*]

foreach name $::env(TRUNK_NETS) {
  [$block findNet $name] clearSpecial
}
