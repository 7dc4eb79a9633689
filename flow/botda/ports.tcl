# ------------------------------------------------------------------------------
# ports.tcl : port buffers of the partitions in the port rows
# ------------------------------------------------------------------------------

# A port that only feeds or reads partition pins (ADC buses and the
# partitions' scan chains) gets its buffer here, in the lowest port row
# straight below the partition pin. The buffer and its port net are fixed
# and kept as they are for the rest of the flow, so neither the port
# buffering nor the placer's buffer removal and repair touch them.
set block         [ord::get_db_block]
set buffer_cell   sg13g2_buf_2
set buffer_master [[ord::get_db] findMaster $buffer_cell]

# Port rows below the macros, lowest first
set floor_y [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set floor_y [expr {min($floor_y, [[$inst getBBox] yMin])}]
  }
}
set port_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $floor_y} {
    lappend port_rows [list [[$row getBBox] yMin] $row]
  }
}
set port_rows [lsort -integer -index 0 $port_rows]
if {[llength $port_rows] == 0} {
  utl::error FLW 961 "No port rows below the macros."
}

proc port_row_at {port_rows x width} {
  foreach item $port_rows {
    set box [[lindex $item 1] getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return [lindex $item 1]
    }
  }
  utl::error FLW 962 "No port row holds a buffer at x [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}] um."
}

# The names of new cells and nets drop the bus brackets, which a SPEF reader
# would take for an escaped name.
set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set pin [lindex [$net getITerms] 0]
  if {[[[$pin getInst] getMaster] getName] ne "botda_fiber"} {
    continue
  }
  set port_name [$bterm getName]
  set plain     [regsub -all {\[([0-9]+)\]} $port_name {_\1}]

  set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets $port_name] \
    -buffer_name ${plain}_buffer -net_name ${plain}_buffered]
  set inst [$block findInst [get_full_name $buffer]]

  # Centred on the partition pin, on the row's sites
  set box   [$pin getBBox]
  set width [$buffer_master getWidth]
  set x     [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set row   [port_row_at $port_rows $x $width]
  set site_width [[$row getSite] getWidth]
  set origin [[$row getBBox] xMin]
  set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM

  set_dont_touch $buffer
  set_dont_touch [get_nets $port_name]
  incr placed
}
if {$placed == 0} {
  utl::error FLW 963 "No partition ports found to buffer."
}
utl::info FLW 960 "$placed partition ports buffered in the port rows."
