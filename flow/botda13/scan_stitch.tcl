# ------------------------------------------------------------------------------
# scan_stitch.tcl : spine scan chains and the partitions' segments, release 1.3
# ------------------------------------------------------------------------------
# The spine's flops are shared among all 20 chains: each partition chain gets
# a segment of them ahead of its partition, and the spine's four chains keep
# the rest, so that every chain holds about the mean. A segment runs from
# the chain's input port to the spine, through its flops and an active-low
# lockup latch on the spine's clock, and back to a select on scan_en at the
# partition's scan input.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes a cell whose output drives nothing any more, and so on up its inputs
proc remove_if_unread {inst} {
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
        return
      }
      lappend outputs $net
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    set driver [driver_of $net]
    if {[$net getITermCount] == 1 && $driver ne "NULL"} {
      remove_if_unread [$driver getInst]
    }
  }
}

# A buffer of its own at each spine scan port, in the row nearest the pin
proc port_buffer {master name port_net inner_net input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect [expr {$input ? $port_net : $inner_net}]
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect [expr {$input ? $inner_net : $port_net}]
    }
  }

  set pin [lindex [$port_net getBTerms] 0]
  set x [[$pin getBBox] xMin]
  set y [[$pin getBBox] yMin]
  set nearest ""
  foreach row [$block getRows] {
    set distance [expr {abs([[$row getBBox] yMin] - $y) + abs([[$row getBBox] xMin] - $x)}]
    if {[[$row getBBox] xMin] <= $x && [[$row getBBox] xMax] > $x} {
      set distance [expr {abs([[$row getBBox] yMin] - $y)}]
    }
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set row_x [expr {max($x, [[$row getBBox] xMin])}]
      set row_y [[$row getBBox] yMin]
    }
  }
  $inst setLocation $row_x $row_y
  $inst setPlacementStatus PLACED
}

# New names carry no bus brackets, since a SPEF reader takes "a[2]_b" for an
# escaped name and then finds no such net or cell.
proc plain_name {name} {
  return [regsub -all {\[([0-9]+)\]} $name {_\1}]
}

proc unique_net {name} {
  set block [ord::get_db_block]
  while {[$block findNet $name] ne "NULL"} {
    append name _scan
  }
  return [odb::dbNet_create $block $name]
}

# Flops in serpentine order: columns of 40 um, up one column and down the
# next, in the given column direction (1 west to east, -1 east to west)
proc serpentine {flops direction} {
  set block [ord::get_db_block]
  set column_width [expr {40.0 * [$block getDbUnitsPerMicron]}]
  set left [[$block getCoreArea] xMin]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr {$direction * int(($x - $left) / $column_width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $x $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $item 3
  }]
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst

  # A synchronizer's first stage loads a constant. No chain or segment may
  # end on it.
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    set driver [driver_of $data]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend first_stages $inst
    }
  }
}

# Moves a first stage off the end of a list of flops
proc end_clear {members first_stages} {
  if {[lindex $members end] in $first_stages} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  return $members
}

# ------------------------------------------------------------------------------
# Chain lengths
# ------------------------------------------------------------------------------
# The partition's chains, from its chain record: "scan_in[j] scan_out[j] N"
set record_in [open $::env(SCAN_PARTITION_CHAINS)]
set partition_lengths {}
foreach line [split [read $record_in] \n] {
  if {[regexp {^scan_in\[(\d+)\] scan_out\[\d+\] (\d+)$} $line -> index length]} {
    lappend partition_lengths $length
  }
}
close $record_in
if {[llength $partition_lengths] != 4} {
  utl::error FLW 983 "Expected 4 chains in $::env(SCAN_PARTITION_CHAINS), found [llength $partition_lengths]."
}

# The partitions and their scan ports' first bit, from the netlist
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "botda_fiber"} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] { lindex $item 1 }]
if {[llength $partitions] != 4} {
  utl::error FLW 984 "Expected 4 partitions, found [llength $partitions]."
}

set chains   [expr {4 * [llength $partition_lengths] + [llength $::env(SPINE_SCAN_BITS)]}]
set total    [expr {[llength $flops] + 4 * [tcl::mathop::+ {*}$partition_lengths]}]
set mean     [expr {int(round(double($total) / $chains))}]
set segments {}
foreach length $partition_lengths {
  if {$length >= $mean} {
    utl::error FLW 986 "A partition chain of $length flops is not below the mean of $mean."
  }
  lappend segments [expr {$mean - $length}]
}
set segment_flops [expr {4 * [tcl::mathop::+ {*}$segments]}]

# ------------------------------------------------------------------------------
# Segments
# ------------------------------------------------------------------------------
# The segments come from the south of the spine's body, nearest the strip
# that the runs follow: the west partitions' from its west half, the east
# partitions' from its east half. Each half is taken from the south up,
# visited in serpentine order and cut into its partitions' segments, the
# outer partition's first.
set band_floor 0
foreach inst $partitions {
  set band_floor [expr {max($band_floor, [[$inst getBBox] yMax])}]
}
set body {}
set band {}
foreach inst $flops {
  if {[lindex [$inst getLocation] 1] >= $band_floor} {
    lappend band $inst
  } else {
    lappend body $inst
  }
}
set body_xs [lsort -integer [lmap inst $body { lindex [$inst getLocation] 0 }]]
set middle  [lindex $body_xs [expr {[llength $body_xs] / 2}]]

set halves(west) {}
set halves(east) {}
foreach inst $body {
  lassign [$inst getLocation] x y
  lappend halves([expr {$x < $middle ? "west" : "east"}]) [list $y $x $inst]
}

# side: partitions from the outside in, their chains, and the column direction
set plan {west {0 1} 1 east {3 2} -1}
array set segment_of {}
foreach {side owners direction} $plan {
  set wanted [expr {2 * [tcl::mathop::+ {*}$segments]}]
  set picked [lmap item [lrange [lsort -integer -index 0 [lsort -integer -index 1 $halves($side)]] 0 [expr {$wanted - 1}]] {
    lindex $item 2
  }]
  set ordered [serpentine $picked $direction]
  set at 0
  foreach owner $owners {
    foreach length $segments index {0 1 2 3} {
      set members [lrange $ordered $at [expr {$at + $length - 1}]]
      set segment_of($owner,$index) [end_clear $members $first_stages]
      incr at $length
    }
  }
}

# ------------------------------------------------------------------------------
# Spine chains
# ------------------------------------------------------------------------------
# The rest, as in release 1.1: the body west to east, then the band east to
# west, cut into chains of equal length.
set in_segment {}
foreach key [array names segment_of] {
  foreach inst $segment_of($key) {
    dict set in_segment $inst 1
  }
}
set rest_body {}
set rest_band {}
foreach inst $body {
  if {![dict exists $in_segment $inst]} {
    lappend rest_body $inst
  }
}
foreach inst $band {
  if {![dict exists $in_segment $inst]} {
    lappend rest_band $inst
  }
}
set ordered [concat [serpentine $rest_body 1] [serpentine $rest_band -1]]

set inputs  [lmap bit $::env(SPINE_SCAN_BITS) { string cat "scan_in\[" $bit "\]" }]
set outputs [lmap bit $::env(SPINE_SCAN_BITS) { string cat "scan_out\[" $bit "\]" }]
set spine_chains [llength $inputs]
foreach port [concat $inputs $outputs] {
  if {[$block findBTerm $port] eq "NULL"} {
    utl::error FLW 980 "No scan port $port."
  }
}
set count [llength $ordered]
set chain_flops {}
for {set chain 0} {$chain < $spine_chains} {incr chain} {
  set first [expr {$chain * $count / $spine_chains}]
  set last  [expr {($chain + 1) * $count / $spine_chains - 1}]
  lappend chain_flops [end_clear [lrange $ordered $first $last] $first_stages]
}

# ------------------------------------------------------------------------------
# Stitch: spine chains
# ------------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set record [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $record "# Scan chains of the top, release 1.3, as stitched after global placement."
puts $record "# A chain line gives its ports, its spine flops and, for a partition chain,"
puts $record "# the partition's scan input that it enters after its lockup latch, and"
puts $record "# the partition chain's length. The spine flops follow in shift order."

foreach input $inputs output $outputs members $chain_flops {
  set port [$block findBTerm $input]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [unique_net $input]
    $port connect $port_net
  }
  if {[$port_net getITermCount] > 0} {
    utl::error FLW 982 "$input already has loads."
  }
  set net [unique_net [plain_name $input]_buffered]
  port_buffer $buffer_master [plain_name $input]_buffer $port_net $net 1

  foreach inst $members {
    [$inst findITerm SCD] connect $net
    set net [net_of [$inst findITerm Q] [plain_name [$inst getName]]_q]
  }

  # Chain output. The constant that the netlist drove there is removed.
  set port [$block findBTerm $output]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    set driver [driver_of $old_net]
    $port disconnect
    if {$driver ne "NULL"} {
      remove_if_unread [$driver getInst]
    } elseif {[$old_net getITermCount] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  set port_net [unique_net $output]
  $port connect $port_net
  port_buffer $buffer_master [plain_name $output]_buffer $port_net $net 0

  puts $record "$input $output [llength $members] spine"
  foreach inst $members {
    puts $record "  [$inst getName]"
  }
}

# ------------------------------------------------------------------------------
# Stitch: segments ahead of the partitions
# ------------------------------------------------------------------------------
# The input port's buffer stands in the port row under the partition's pin
# (ports.tcl) and drove the partition's scan input. Its net now enters the
# segment, and the latch drives the partition's input. The latch is clocked
# by the spine's tree (its gate is on the clock port's net, which the H-tree
# step hangs on the spine's tap), and it is transparent while the clock is
# low, so the partition takes its bit half a cycle after the spine launched
# it.
set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
set clock_net    [[$block findBTerm clk] getNet]
set select_master [[ord::get_db] findMaster $::env(SCAN_SELECT_CELL)]
set scan_enable  [[$block findBTerm scan_en] getNet]
set latches 0

foreach inst $partitions {
  set owner [lsearch $partitions $inst]
  foreach index {0 1 2 3} length $partition_lengths {
    set pin [$inst findITerm "scan_in\[$index\]"]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getBTermCount] > 0} {
      utl::error FLW 985 "[$inst getName]/scan_in\[$index\] is not behind its port buffer."
    }
    set port [lindex [[[[[driver_of $net] getInst] findITerm A] getNet] getBTerms] 0]
    if {$port eq ""} {
      utl::error FLW 987 "[$inst getName]/scan_in\[$index\] is not behind a port buffer."
    }
    set port_name [$port getName]
    set output_name [string map {scan_in scan_out} $port_name]
    set port_entry $net
    $pin disconnect

    set members $segment_of($owner,$index)
    foreach flop $members {
      [$flop findITerm SCD] connect $net
      set net [net_of [$flop findITerm Q] [plain_name [$flop getName]]_q]
    }

    set name $::env(SCAN_LOCKUP_PREFIX)[plain_name [$inst getName]]_$index
    set latch [odb::dbInst_create $block $latch_master $name]
    set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_reset_b]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm D] connect $net
    [$latch findITerm GATE_N] connect $clock_net
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out

    # The partition takes the latch while scan_en is high and the port
    # otherwise, as the RTL has it, so that the functional netlist is the
    # RTL's. The select stands beside the port's buffer.
    set select [odb::dbInst_create $block $select_master $::env(SCAN_SELECT_PREFIX)[plain_name [$inst getName]]_$index]
    set entry  [odb::dbNet_create $block ${name}_entry]
    [$select findITerm A0] connect $port_entry
    [$select findITerm A1] connect $out
    [$select findITerm S] connect $scan_enable
    [$select findITerm X] connect $entry
    $pin connect $entry
    lassign [[[driver_of $port_entry] getInst] getLocation] x y
    $select setLocation $x $y
    $select setPlacementStatus PLACED

    # Beside the segment's last flop; legalization places both.
    lassign [[lindex $members end] getLocation] x y
    foreach cell [list $latch $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr latches

    puts $record "$port_name $output_name [llength $members] [$inst getName]/scan_in\[$index\] $length $name"
    foreach flop $members {
      puts $record "  [$flop getName]"
    }
  }
}
close $record
global_connect

set lengths [lmap members $chain_flops { llength $members }]
utl::info FLW 981 "Spine chains [join $lengths /] flops; 16 segments of [join $segments /] flops ahead\
 of the partitions' chains of [join $partition_lengths /], $latches lockup latches; mean $mean of $total flops."
