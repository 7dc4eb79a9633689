# ------------------------------------------------------------------------------
# floorplan.tcl : partitions, spine SRAMs and pins of the strip
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top    [microns [$core yMax]]
set centre      [expr {$die_width / 2.0}]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lsort -dictionary -index 0 $found]
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# Fibers 0 and 1 are mirrored (MY) so that every inner edge faces the spine.
# All four stand on the south rows of the core, below the north band.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set floor_y    [expr {$core_bottom + $::env(STRIP_SOUTH_ROWS) * $row_height}]

set fibers [instances_of botda_fiber]
if {[llength $fibers] != 4} {
  utl::error FLW 931 "Expected 4 partitions, found [llength $fibers]."
}
set fiber_master [[lindex $fibers 0 1] getMaster]
set fiber_width  [microns [$fiber_master getWidth]]
set fiber_height [microns [$fiber_master getHeight]]

set channel   $::env(FIBER_CHANNEL)
set clearance $::env(SPINE_CLEARANCE)
set spine_left  [expr {$core_left + 2 * $fiber_width + $channel + $clearance}]
set spine_right [expr {$spine_left + $::env(SPINE_WIDTH)}]

set fiber_places [list \
  [list $core_left                                           MY] \
  [list [expr {$core_left + $fiber_width + $channel}]        MY] \
  [list [expr {$spine_right + $clearance}]                   R0] \
  [list [expr {$spine_right + $clearance + $fiber_width + $channel}] R0]]

foreach fiber $fibers place $fiber_places {
  lassign $place x orientation
  place_macro -macro_name [lindex $fiber 0] -location [list $x $floor_y] \
    -orientation $orientation -exact
  [lindex $fiber 1] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Spine SRAMs
# ------------------------------------------------------------------------------
# The first result memory sits at the south end of the spine, level with the
# partitions and turned (MX) so that its pins face north, and the second at
# the north end, level with the partitions' top edge, with its pins facing
# south. The fitter lies between them and the stream logic in the north band
# above.
set srams [instances_of RM_IHPSG13_1P_512x64_c2_bm_bist]
if {[llength $srams] != 2} {
  utl::error FLW 932 "Expected 2 result SRAMs, found [llength $srams]."
}
set sram_master [[lindex $srams 0 1] getMaster]
set sram_width  [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

set sram_x [expr {$spine_left + [snap [expr {($::env(SPINE_WIDTH) - $sram_width) / 2.0}] $site_width]}]
set fiber_top [expr {$floor_y + $fiber_height}]
set north_y [expr {$floor_y + floor(($fiber_top - $sram_height - $floor_y) / $row_height) * $row_height}]

set sram_places [list \
  [list $floor_y MX] \
  [list $north_y     R0]]

foreach sram $srams place $sram_places {
  lassign $place y orientation
  place_macro -macro_name [lindex $sram 0] -location [list $sram_x $y] \
    -orientation $orientation -exact
  [lindex $sram 1] setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Pins stand on Metal4 tracks, six tracks apart. The flow sources this file
# inside a procedure, so the procedures below share these as globals.
set ::pin_track 0.48
set ::pin_pitch [expr {6 * $::pin_track}]

proc place_row {names centre y} {
  set x [snap [expr {$centre - $::pin_pitch * ([llength $names] - 1) / 2.0}] $::pin_track]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Streams, clock and reset at the centre of the north edge, with clk in the
# middle above the root of the clock tree
set west [concat [lreverse [bus s_axis_tdata 32]] s_axis_tvalid s_axis_tlast s_axis_tready rst_n]
set east [concat m_axis_tready m_axis_tvalid m_axis_tlast [bus m_axis_tdata 32]]
set clock_x [snap $centre $::pin_track]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x $die_height] -force_to_die_boundary
place_row $west [expr {$clock_x - $::pin_pitch * ([llength $west] + 1) / 2.0}] $die_height
place_row $east [expr {$clock_x + $::pin_pitch * ([llength $east] + 1) / 2.0}] $die_height

# Each partition's ADC bus and scan chains enter straight below the pins
# they feed, so those wires run upright across the ring and the port
# buffers' row.
proc below_pin {port_name} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "botda_fiber"} {
      set box [$iterm getBBox]
      return [snap [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $::pin_track]
    }
  }
  utl::error FLW 933 "$port_name reaches no partition pin."
}

foreach index {0 1 2 3} {
  set ports [concat [bus adc${index}_sample 12] adc${index}_trigger]
  foreach chain {0 1 2 3} {
    set bit [expr {$index < 2 ? 4 * $index + $chain : 4 * ($index + 1) + $chain}]
    lappend ports "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  foreach port $ports {
    place_pin -pin_name $port -layer Metal4 -location [list [below_pin $port] 0.0] \
      -force_to_die_boundary
  }
}

# The spine's chains and the shared test inputs at the centre of the south
# edge
set spine_ports {}
foreach bit {8 9 10 11} {
  lappend spine_ports "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend spine_ports scan_en test_mode
place_row $spine_ports $centre 0.0
