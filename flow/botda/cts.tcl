# ------------------------------------------------------------------------------
# cts.tcl : spine clock tree below the H-tree, then timing repair
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HTREE_DB)

set ::clock_tree_built 0
read_sdc $::env(TOP_CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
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
                 clk_tap_fiber0 clk_tap_fiber1 clk_tap_spine clk_tap_fiber2 clk_tap_fiber3}
set tap_nets    {clk_tap_fiber0_out clk_tap_fiber1_out clk_tap_spine_out clk_tap_fiber2_out clk_tap_fiber3_out}
set_dont_touch [get_nets $trunk_nets]
set_dont_touch [get_cells $trunk_cells]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The gated branches are built first, so that the spine's tree sees their
# insertion delay and balances them against the free registers. Built in one
# call, the gated registers came out up to 0.9 ns later than the rest.
set gated_nets {}
foreach iterm [[$block findNet clk_tap_spine_out] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match sg13g2_*lgcp* [$master getName]]} {
    lappend gated_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}
utl::info FLW 985 "[llength $gated_nets] gated clock nets below the spine's tap."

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
# Latency of the spine's registers against the partitions'
# ------------------------------------------------------------------------------
# A partition's registers lie behind its clock pin by the clock tree paths of
# its timing view, at the slew that the pin sees. The middle of its earliest
# and latest register stands for the partition.
source $::env(DESIGN_DIR)/latency.tcl

# Mean late arrival at the spine's registers, and the partitions' middle
proc latencies {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [late_arrival [get_full_name $pin] $corner]}]
    incr count
  }
  set spine [expr {$total / $count}]

  set view [partition_view $corner]
  set fibers {}
  foreach index {0 1 2 3} {
    set pin u_fiber$index/clk
    set slew [get_property [get_pins $pin] slew_max]
    set inside [expr {([view_insertion $view min_clock_tree_path $slew] \
      + [view_insertion $view max_clock_tree_path $slew]) / 2.0}]
    lappend fibers [expr {[late_arrival $pin $corner] + $inside}]
  }
  set fiber [expr {[tcl::mathop::+ {*}$fibers] / 4.0}]
  return [list $spine $fiber]
}

# ------------------------------------------------------------------------------
# Spine delay
# ------------------------------------------------------------------------------
# The spine's tree is brought to the partitions' latency at the slow corner
# by buffers between its tap and its tree, one at a time while the spine
# stays early by more than half a buffer.
set delay_cell [[ord::get_db] findMaster $::env(SPINE_DELAY_CELL)]
set tap        [$block findInst clk_tap_spine]
set tap_net    [$block findNet clk_tap_spine_out]
lassign [$tap getLocation] tap_x tap_y

lassign [latencies slow] spine fiber
set record [list [format "%-8s %8.3f %8.3f" start $spine $fiber]]
set added 0
set step  $::env(SPINE_DELAY_STEP)
while {$fiber - $spine > $step / 2.0 && $added < $::env(SPINE_DELAY_MOST)} {
  set name clk_spine_delay$added
  set inst [odb::dbInst_create $block $delay_cell $name]
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$tap_net getITerms] {
    if {[$iterm getInst] ne $tap} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$inst findITerm A] connect $tap_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {$tap_x + ($added + 1) * [[$tap getMaster] getWidth]}] $tap_y
  $inst setPlacementStatus PLACED
  set tap_net $net
  set tap     $inst
  incr added

  detailed_placement
  read_trunk $trunk_nets $trunk_spef
  set before $spine
  lassign [latencies slow] spine fiber
  set step [expr {$spine - $before}]
  lappend record [format "%-8s %8.3f %8.3f" $name $spine $fiber]
}
if {$added} {
  set_dont_touch [get_cells clk_spine_delay*]
}
utl::info FLW 988 "$added delay buffers between the spine's tap and its tree."

set out [open $folder/cts_latency.txt w]
puts $out "Mean late clock arrival at the slow corner (ns)"
puts $out ""
puts $out [format "%-8s %8s %8s" step spine fiber]
puts $out [join $record \n]
lassign [latencies fast] spine_fast fiber_fast
puts $out ""
puts $out [format "fast     %8.3f %8.3f" $spine_fast $fiber_fast]
close $out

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
check_placement -verbose

write_db  $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
