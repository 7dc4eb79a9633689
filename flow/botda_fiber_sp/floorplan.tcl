# ------------------------------------------------------------------------------
# floorplan.tcl : sum banks, halos and pins of the single-port partition
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# Sum banks
# ------------------------------------------------------------------------------
# The banks' signal pins lie along their south edge. The north bank stays R0
# and the south bank is mirrored (MX), so that both face the logic band. Both
# are flush with the west edge and the outer north or south edge, and the
# room east of them carries the clock and ADC pins.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 2} {
  utl::error FLW 922 "Expected 2 sum banks, found [llength $banks]."
}

set master      [[lindex $banks 0 1] getMaster]
set bank_width  [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]
set north_y     [expr {$die_height - $bank_height}]

set places [list \
  [list 0.0 $north_y R0] \
  [list 0.0 0.0      MX]]

foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [lindex $bank 0] -location [list $x $y] \
    -orientation $orientation -exact
  [lindex $bank 1] setPlacementStatus FIRM
}

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
foreach bank $banks {
  set_macro_halo -macro_name [lindex $bank 0] -halo [list $halo_x $halo_y]
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set band_bottom [expr {$bank_height + $halo_y}]
set band_top    [expr {$north_y - $halo_y}]
set room_centre [expr {($bank_width + $die_width) / 2.0}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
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

# Chain pins
# Inner edge west, outer edge east, each outer pin at the height of its inner
# twin, so that neighbouring copies line up across the channel. The pins are
# spread over the band on whole Metal3 track pairs, at most 16 tracks apart.
set inner_pins [ports_named ichn_*]

set chain_pitch [snap [expr {($band_top - $band_bottom - 20.0) / ([llength $inner_pins] - 1)}] 0.84]
if {$chain_pitch > 6.72} {
  set chain_pitch 6.72
}
set chain_y [snap [expr {($band_bottom + $band_top) / 2.0 \
  - $chain_pitch * ([llength $inner_pins] - 1) / 2.0}] 0.42]

foreach inner $inner_pins {
  set outer [regsub {^ichn_} $inner ochn_]
  if {[$block findBTerm $outer] eq "NULL"} {
    utl::error FLW 923 "Chain pin $inner has no outer twin $outer."
  }
  place_pin -pin_name $inner -layer Metal3 -pin_size {1.0 0.2} \
    -location [list 0.5 $chain_y]
  place_pin -pin_name $outer -layer Metal3 -pin_size {1.0 0.2} \
    -location [list [expr {$die_width - 0.5}] $chain_y]
  set chain_y [expr {$chain_y + $chain_pitch}]
}

# Room pins
# ADC, scan and test pins on the south edge, clock, reset and strap pins on
# the north edge, centred in the room beside the banks
proc place_in_room {names y centre} {
  set pitch 2.88
  set x [snap [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}] 0.48]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -pin_size {0.2 1.0} -location [list $x $y]
    set x [expr {$x + $pitch}]
  }
}

place_in_room [ports_named {adc_* scan_* test_mode}] 0.5 $room_centre
place_in_room [ports_named {rst_n clk fiber_id*}] [expr {$die_height - 0.5}] $room_centre

