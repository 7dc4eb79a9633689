# ------------------------------------------------------------------------------
# clock_pad.tcl : buffers between the clock pin and the tree's root
# ------------------------------------------------------------------------------
# The top's spine tap lands later than the partitions even with no delay
# chain, so the partition's clock is padded at its pin by a chain of
# CLOCK_PAD_COUNT buffers. The chain stands at the pin and legalization
# places it.

set block  [ord::get_db_block]
set pin    [$block findBTerm clk]
set net    [$pin getNet]
set master [[ord::get_db] findMaster $::env(CLOCK_PAD_CELL)]
set box    [$pin getBBox]
set x      [expr {([$box xMin] + [$box xMax]) / 2}]
set y      [expr {([$box yMin] + [$box yMax]) / 2}]

for {set index 0} {$index < $::env(CLOCK_PAD_COUNT)} {incr index} {
  set inst [odb::dbInst_create $block $master clk_pad$index]
  set out  [odb::dbNet_create $block clk_pad${index}_out]
  $out setSigType CLOCK
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $out
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net $out
}
detailed_placement
utl::info FLW 997 "Clock pin padded with $::env(CLOCK_PAD_COUNT) $::env(CLOCK_PAD_CELL) buffers."
