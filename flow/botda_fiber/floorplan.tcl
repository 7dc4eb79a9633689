# ------------------------------------------------------------------------------
# floorplan.tcl : SRAM rows, halos and pins of the fiber partition
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# SRAM rows
# ------------------------------------------------------------------------------
# Banks 0 and 1 form the south row, turned (MX) so that their pins face
# north, and banks 2 and 3 the north row, pins facing south. Each SRAM is
# flush with the partition's outer edges.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
set srams [lsort -dictionary -index 0 $srams]
if {[llength $srams] != 4} {
  utl::error FLW 901 "Expected 4 SRAMs, found [llength $srams]."
}

set master      [[lindex $srams 0 1] getMaster]
set sram_width  [microns [$master getWidth]]
set sram_height [microns [$master getHeight]]
set east_x      [expr {$die_width - $sram_width}]
set north_y     [expr {$die_height - $sram_height}]

set places [list \
  [list 0.0     0.0      MX] \
  [list $east_x 0.0      MX] \
  [list 0.0     $north_y R0] \
  [list $east_x $north_y R0]]

foreach sram $srams place $places {
  lassign $place x y orientation
  place_macro -macro_name [lindex $sram 0] -location [list $x $y] \
    -orientation $orientation -exact
  [lindex $sram 1] setPlacementStatus FIRM
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach sram $srams {
  set_macro_halo -macro_name [lindex $sram 0] -halo [list $halo_x $halo_y]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set band_bottom [expr {$sram_height + $halo_y}]
set band_top    [expr {$north_y - $halo_y}]
set gap_centre  [expr {($sram_width + $east_x) / 2.0}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Chain pins, inner edge west and outer edge east. Each outer pin sits at the
# height of its inner twin, so mirrored copies line up across the channel.
set inner_pins {}
foreach bterm [$block getBTerms] {
  if {[string match ichn_* [$bterm getName]]} {
    lappend inner_pins [$bterm getName]
  }
}
set inner_pins [lsort -dictionary $inner_pins]

# Spread over the band on whole Metal3 track pairs, at most 16 tracks apart
set chain_pitch [snap [expr {($band_top - $band_bottom - 20.0) / ([llength $inner_pins] - 1)}] 0.84]
if {$chain_pitch > 6.72} {
  set chain_pitch 6.72
}
set chain_start [snap [expr {($band_bottom + $band_top) / 2.0 \
  - $chain_pitch * ([llength $inner_pins] - 1) / 2.0}] 0.42]

foreach inner $inner_pins {
  set outer [regsub {^ichn_} $inner ochn_]
  place_pin -pin_name $inner -layer Metal3 -pin_size {1.0 0.2} \
    -location [list 0.5 $chain_start]
  place_pin -pin_name $outer -layer Metal3 -pin_size {1.0 0.2} \
    -location [list [expr {$die_width - 0.5}] $chain_start]
  set chain_start [expr {$chain_start + $chain_pitch}]
}

# ADC, scan and test pins on the south edge, clock, reset and strap pins on
# the north edge, all in the gap between the SRAMs
proc place_in_gap {names y centre} {
  set pitch 2.88
  set x [snap [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}] 0.48]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -pin_size {0.2 1.0} -location [list $x $y]
    set x [expr {$x + $pitch}]
  }
}

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

place_in_gap [ports_named {adc_* scan_* test_mode}] 0.5 $gap_centre
place_in_gap [ports_named {rst_n clk fiber_id*}] [expr {$die_height - 0.5}] $gap_centre
