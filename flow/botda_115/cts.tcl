# ------------------------------------------------------------------------------
# cts.tcl : spine trees below their taps, delay match, repair (release 2.1)
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTREE_DB)

set ::clock_tree_built 0
read_sdc $::env(TOP_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/botda13/latency.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[env_var_exists_and_non_empty LAYOUT_HOOK_TCL]} {
  source $::env(LAYOUT_HOOK_TCL)
}

set block  [ord::get_db_block]
set folder $::env(REPORT_DIR)

# ------------------------------------------------------------------------------
# H-tree held as drawn
# ------------------------------------------------------------------------------
# Its buffers and wires come from the H-tree step. Repairs leave them alone,
# so the tap arrivals stay as balanced there.
set trunk_nets  $::env(TRUNK_NETS)
set trunk_cells {clk_root clk_branch_west clk_branch_east clk_branch_spine
                 clk_tap_fiber0 clk_tap_fiber1 clk_tap_spine clk_tap_band clk_tap_fiber2 clk_tap_fiber3}
set tap_nets    {clk_tap_fiber0_out clk_tap_fiber1_out clk_tap_spine_out clk_tap_band_out
                 clk_tap_fiber2_out clk_tap_fiber3_out}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells $trunk_cells]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The gated branches are built first, so that the spine's tree sees their
# insertion delay and balances them against the free registers. Built in one
# call, the gated registers came out up to 0.9 ns later than the rest.
#
# A gate with at most CTS_GATE_LEAF_LOADS registers drives them through one
# leaf buffer (CTS_GATE_LEAF_BUFFER) at the gate, which stands at their
# middle (gate_place.tcl). Given trees of their own, the packet buffer's 128
# word gates got two to six buffers each, and the spine's skew rose from 0.24
# to 0.46 ns. Driven by the gate alone, their registers saw edges of 259 ps
# at the typical corner, over sign-off's 150 ps.
set gated_nets {}
set leaf_gates 0
foreach tap $spine_taps {
  foreach iterm [[$block findNet clk_tap_${tap}_out] getITerms] {
    set gate   [$iterm getInst]
    set master [$gate getMaster]
    if {[string match sg13g2_*lgcp* [$master getName]]} {
      set net [[$gate findITerm GCLK] getNet]
      if {[llength [$net getITerms]] - 1 <= $::env(CTS_GATE_LEAF_LOADS)} {
        set dbu [$block getDbUnitsPerMicron]
        lassign [$gate getLocation] x y
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(CTS_GATE_LEAF_BUFFER) \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name gate_leaf -net_name gate_leaf
        incr leaf_gates
        continue
      }
      lappend gated_nets [$net getName]
    }
  }
}
detailed_placement
utl::info FLW 985 "[llength $gated_nets] gated clock nets below the spine's tap, $leaf_gates gates with a leaf buffer."

clock_tree_synthesis -clk_nets $gated_nets {*}$::env(CTS_ARGS)
clock_tree_synthesis -clk_nets $tap_nets {*}$::env(CTS_ARGS)

# ------------------------------------------------------------------------------
# Trunk parasitics
# ------------------------------------------------------------------------------
# The drawn trunk is extracted. Every other net keeps its estimate, since
# the rest of the layout is not wired yet.
proc read_trunk {nets spef} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(RCX_RULES) {*}[env_var_or_empty TREE_EXTRACT_ARGS]
  write_spef -nets $nets $spef
  read_spef $spef
}
set trunk_spef $::env(RESULTS_DIR)/4_trunk.spef

set_propagated_clock [all_clocks]
read_trunk $trunk_nets $trunk_spef

# ------------------------------------------------------------------------------
# Spine delay
# ------------------------------------------------------------------------------
# Each spine tap's tree lands early, and a chain of buffers between the tap
# and its tree brings it to the partitions' latency at the slow corner. The
# last buffer drives the tree's first level, so its size sets a step of 40
# to 120 ps; the buffers ahead of it drive one input each, and their count
# and size fill in between. Every chain of the set below is built and timed,
# and the one that lands nearest the partitions is kept.
proc place_chain {tap sizes} {
  set_chain $tap $sizes
  detailed_placement
}

proc gap {tap} {
  global spine_taps trunk_nets trunk_spef
  read_trunk $trunk_nets $trunk_spef
  set figures [latencies slow]
  set index [lsearch $spine_taps $tap]
  return [expr {[lindex $figures end] - [lindex $figures $index]}]
}

set record {}
proc match_tap {tap pass} {
  global record
  place_chain $tap {}
  set early [gap $tap]
  lappend record [format "%-6s %-5s %-40s %8.3f" $tap $pass none $early]
  if {$early < 0} {
    utl::warn FLW 992 "The $tap tap's tree lands [format %.3f [expr {-$early}]] ns after the partitions."
  }

  set chains [delay_chains $early]

  set best {}
  set best_gap $early
  foreach chain $chains {
    place_chain $tap $chain
    set trial [gap $tap]
    lappend record [format "%-6s %-5s %-40s %8.3f" $tap $pass [string map {sg13g2_ {}} $chain] $trial]
    if {abs($trial) < abs($best_gap)} {
      set best $chain
      set best_gap $trial
    }
  }
  place_chain $tap $best
  set final [gap $tap]
  set kept [expr {[llength $best] ? [string map {sg13g2_ {}} $best] : "none"}]
  lappend record [format "%-6s %-5s %-40s %8.3f" $tap $pass "kept $kept" $final]
  utl::info FLW 988 "Delay chain of the $tap tap, $pass: $kept, [format %.3f $final] ns early."
}

# The chains are chosen once before repair, so that hold is repaired on
# clocks near their final arrival, and again after it, since the hold
# buffers' legalization moves the trees' cells.
detailed_placement
foreach tap $spine_taps {
  match_tap $tap first
}
set_dont_touch [get_cells -quiet clk_*_delay*]


# ------------------------------------------------------------------------------
# Constraints on the tree and timing repair
# ------------------------------------------------------------------------------
# The port delays move to the mean clock arrival of the registers once the
# tree exists, so they are read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_CONSTRAINTS)
set_propagated_clock [all_clocks]
read_trunk $trunk_nets $trunk_spef

repair_timing_helper
detailed_placement

unset_dont_touch [get_cells -quiet clk_*_delay*]
foreach tap $spine_taps {
  match_tap $tap final
}
set_dont_touch [get_cells -quiet clk_*_delay*]

set out [open $folder/cts_latency.txt w]
puts $out "Partitions' mean late clock arrival less each spine tap's, slow corner (ns), for each delay chain tried"
puts $out ""
puts $out [format "%-6s %-5s %-40s %8s" tap pass chain early]
puts $out [join $record \n]
puts $out ""
puts $out [format "%-6s %8s %8s %8s" corner spine band fiber]
foreach corner {slow fast} {
  puts $out [format "%-6s %8.3f %8.3f %8.3f" $corner {*}[latencies $corner]]
}
puts $out [format "%-6s %8d %8d" registers {*}$::latency_counts]
close $out
check_placement -verbose

write_db  $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
