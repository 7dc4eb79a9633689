# ------------------------------------------------------------------------------
# latency.tcl : spine taps' latency against the partitions, delay chains
# ------------------------------------------------------------------------------

source flow/botda/latency.tcl

set spine_taps {spine band}

# The spine tap that drives a clock pin, found up the clock nets
proc tap_of {iterm} {
  global tap_owner
  set net [$iterm getNet]
  set trail {}
  while {$net ne "NULL"} {
    set name [$net getName]
    if {[info exists tap_owner($name)]} {
      break
    }
    lappend trail $name
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      set tap_owner($name) ""
      break
    }
    if {[regexp {^clk_tap_(spine|band)$} [$driver getName] -> tap]} {
      set tap_owner($name) $tap
      break
    }
    set net "NULL"
    foreach input {A CLK} {
      if {[$driver findITerm $input] ne "NULL"} {
        set net [[$driver findITerm $input] getNet]
        break
      }
    }
  }
  set owner [expr {$net eq "NULL" ? "" : $tap_owner([$net getName])}]
  foreach name $trail {
    set tap_owner($name) $owner
  }
  return $owner
}

# Mean late arrival at each spine tap's registers, and the partitions' mean.
# A partition's registers lie behind its clock pin by the clock tree paths of
# its timing view, at the slew that the pin sees. The view gives only the
# earliest and latest, so the middle of both stands for the partition, plus
# the offset of its registers' mean from that middle, which the partition
# timed alone gives (FIBER_CLOCK_REPORT).
proc partition_offset {} {
  set in [open $::env(FIBER_CLOCK_REPORT)]
  set text [read $in]
  close $in
  if {![regexp -line {^offset\s+([-0-9.]+) ns$} $text -> offset]} {
    utl::error FLW 995 "No offset in $::env(FIBER_CLOCK_REPORT)."
  }
  return $offset
}

proc latencies {corner} {
  global spine_taps tap_owner
  array unset tap_owner
  foreach tap $spine_taps {
    set total($tap) 0.0
    set count($tap) 0
  }
  foreach pin [all_registers -clock [all_clocks] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set name [get_full_name $pin]
    set tap [tap_of [sta::sta_to_db_pin $pin]]
    if {$tap eq ""} {
      continue
    }
    set total($tap) [expr {$total($tap) + [late_arrival $name $corner]}]
    incr count($tap)
  }
  set result {}
  foreach tap $spine_taps {
    if {$count($tap) == 0} {
      utl::error FLW 991 "No registers below the $tap tap."
    }
    lappend result [expr {$total($tap) / $count($tap)}]
  }
  set ::latency_counts [lmap tap $spine_taps { set count($tap) }]

  set view [partition_view $corner]
  set fibers {}
  foreach index {0 1 2 3} {
    set pin u_fiber$index/clk
    set slew [get_property [get_pins $pin] slew_max]
    set inside [expr {([view_insertion $view min_clock_tree_path $slew] \
      + [view_insertion $view max_clock_tree_path $slew]) / 2.0 + [partition_offset]}]
    lappend fibers [expr {[late_arrival $pin $corner] + $inside}]
  }
  lappend result [expr {[tcl::mathop::+ {*}$fibers] / 4.0}]
  return $result
}

proc delay_buffer {tap_net size name} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $size] $name]
  set net  [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$tap_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$inst findITerm A] connect $tap_net
  [$inst findITerm X] connect $net
  lassign [$driver getLocation] x y
  $inst setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Builds a chain of the given sizes, tap side first, in place of the last one
# Builds a chain of the given sizes, tap side first, in place of the tap's
# present chain
proc set_chain {tap sizes} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match clk_${tap}_delay* [$inst getName]]} {
      set in_net  [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm X] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
  }
  set tap_net [$block findNet clk_tap_${tap}_out]
  for {set index [expr {[llength $sizes] - 1}]} {$index >= 0} {incr index -1} {
    delay_buffer $tap_net [lindex $sizes $index] clk_${tap}_delay$index
  }
}


# Every chain of up to SPINE_DELAY_MOST buffers: fillers of one size ahead of
# a driver
proc delay_chains {early} {
  set chains {}
  set most [expr {min($::env(SPINE_DELAY_MOST), int(max($early, 0) / $::env(SPINE_DELAY_STEP)) + 1)}]
  for {set count 0} {$count < $most} {incr count} {
    foreach filler [expr {$count ? $::env(SPINE_DELAY_FILL) : [list [lindex $::env(SPINE_DELAY_FILL) 0]]}] {
      foreach driver $::env(SPINE_DELAY_SIZES) {
        lappend chains [concat [lrepeat $count $filler] $driver]
      }
    }
  }
  return $chains
}

# The chain of a tap as it stands, tap side first
proc chain_of {tap} {
  set block [ord::get_db_block]
  set sizes {}
  for {set index 0} {[set inst [$block findInst clk_${tap}_delay$index]] ne "NULL"} {incr index} {
    lappend sizes [[$inst getMaster] getName]
  }
  return $sizes
}
