# ------------------------------------------------------------------------------
# reset_tree.tcl : reset tree with the synchronizer at its root, 115 MHz grade
# ------------------------------------------------------------------------------
# The partition's tree is built as before (flow/botda_fiber/reset_tree.tcl),
# with its root buffer beside the bypass mux. The grade then moves the
# release synchronizer's two registers beside the mux too and takes out the
# buffers between its second stage and the mux, so that the asynchronous
# pin's net, not the synchronized reset, makes the run from the reset pin.

source flow/botda_fiber/reset_tree.tcl

set mux [$driver getInst]
lassign [$mux getLocation] mux_x mux_y

proc sync_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 980 "Expected one register named $pattern, found [llength $found]."
  }
  return [lindex $found 0]
}
set stage1 [sync_register {u_reset_sync.stage1_q*}]
set stage2 [sync_register {u_reset_sync.stage2_q*}]

# Buffers from the second stage's output to the mux. The second stage can
# also end a scan chain, so its net may feed the scan-out buffer as well, and
# only the branch that reaches the mux counts.
proc mux_branch {net mux} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$inst eq $mux} {
      return [list $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set below [[$inst findITerm X] getNet]
      if {$below ne "NULL"} {
        set branch [mux_branch $below $mux]
        if {[llength $branch]} {
          return [linsert $branch 0 $inst]
        }
      }
    }
  }
  return {}
}

set sync_net [[$stage2 findITerm Q] getNet]
set branch [mux_branch $sync_net $mux]
if {![llength $branch]} {
  utl::error FLW 981 "The synchronized reset from [$stage2 getName] does not reach the mux [$mux getName]."
}
set mux_pin [lindex $branch end]
set chain [lrange $branch 0 end-1]
foreach inst $chain {
  set below [[$inst findITerm X] getNet]
  if {[llength [$below getITerms]] != 2 || [llength [$below getBTerms]] != 0} {
    utl::error FLW 984 "The buffer [$inst getName] between the synchronizer and the mux has other loads."
  }
}
if {[llength [$sync_net getITerms]] > 2 + [llength $chain] && [llength $chain]} {
  utl::warn FLW 982 "The second stage's net has loads other than the buffer chain."
}
if {[llength $chain]} {
  set mux_net [$mux_pin getNet]
  $mux_pin disconnect
  set between {}
  foreach inst $chain {
    lappend between [[$inst findITerm X] getNet]
  }
  foreach inst $chain {
    odb::dbInst_destroy $inst
  }
  foreach below $between {
    if {$below ne "NULL" && [llength [$below getITerms]] == 0 && [llength [$below getBTerms]] == 0} {
      odb::dbNet_destroy $below
    }
  }
  $mux_pin connect $sync_net
}

# Both stages stand beside the mux, the second nearer. The legalizer moves
# them to free sites.
set row_height [[$mux getMaster] getHeight]
$stage2 setLocation $mux_x [expr {$mux_y + $row_height}]
$stage2 setPlacementStatus PLACED
$stage1 setLocation $mux_x [expr {$mux_y + 2 * $row_height}]
$stage1 setPlacementStatus PLACED
set_dont_touch [get_nets [$sync_net getName]]

utl::info FLW 983 "Synchronizer [$stage1 getName], [$stage2 getName] moved to the mux [$mux getName] at ([expr {double($mux_x) / $dbu}], [expr {double($mux_y) / $dbu}]); [llength $chain] buffers taken out of its output."
set out [open $::env(RESET_TREE_REPORT) a]
puts $out "synchronizer beside [$mux getName], [llength $chain] buffers taken out of its output"
close $out
