# ------------------------------------------------------------------------------
# scan_stitch.tcl : spine scan chains stitched by placed location
# ------------------------------------------------------------------------------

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

# A buffer of its own at each scan port, in the row nearest the pin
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

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
# The partitions bring their own chains, so only the spine's flops are
# stitched here, onto its own four scan ports.
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst

  # A synchronizer's first stage loads a constant. No chain may end on it.
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL"} {
    set driver [driver_of $data]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      lappend first_stages $inst
    }
  }
}

set inputs  [lmap bit $::env(SPINE_SCAN_BITS) { string cat "scan_in\[" $bit "\]" }]
set outputs [lmap bit $::env(SPINE_SCAN_BITS) { string cat "scan_out\[" $bit "\]" }]
set chains  [llength $inputs]
foreach port [concat $inputs $outputs] {
  if {[$block findBTerm $port] eq "NULL"} {
    utl::error FLW 980 "No scan port $port."
  }
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# The flops are visited in columns, up one column and down the next, and the
# visit is cut into chains of equal length. The north SRAM parts the spine's
# body from the north band, so the body is visited west to east first and
# the band east to west after it, and the chains cross the SRAM once.
set core [$block getCoreArea]
set column_width [expr {40.0 * $dbu}]

set band_floor 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "botda_fiber"} {
    set band_floor [expr {max($band_floor, [[$inst getBBox] yMax])}]
  }
}

set keyed {}
foreach inst $flops {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set region [expr {$y >= $band_floor}]
  set column [expr {int(($x - [$core xMin]) / $column_width)}]
  if {$region} {
    set column [expr {-$column}]
  }
  set height [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $region $column $height $x $inst]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
    [lsort -integer -index 3 $keyed]]]] {
  lappend ordered [lindex $item 4]
}

set total [llength $ordered]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last  [expr {($chain + 1) * $total / $chains - 1}]
  set members [lrange $ordered $first $last]
  if {[lindex $members end] in $first_stages} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }
  lappend chain_flops $members
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set record [open $::env(REPORTS_DIR)/scan_chains.txt w]

foreach input $inputs output $outputs members $chain_flops {

  # Chain input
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

  # Flop to flop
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

  puts $record "$input $output [llength $members]"
  foreach inst $members {
    puts $record "  [$inst getName]"
  }
}
close $record
global_connect

utl::info FLW 981 "Spine scan chains: [lmap members $chain_flops { llength $members }] flops,\
 [llength $first_stages] synchronizer first stages kept off the chain ends."
