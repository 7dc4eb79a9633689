# ------------------------------------------------------------------------------
# ports.tcl : partition ports kept free of port buffers
# ------------------------------------------------------------------------------

# A port that only feeds or reads partition pins (ADC buses and the
# partitions' scan chains) gets no buffer, since no row lies between the
# south edge and the partitions, and a buffer would be pulled into the spine.
# The net stays untouched for the rest of the flow.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] == 0} {
    continue
  }
  set partition_only 1
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "botda_fiber"} {
      set partition_only 0
    }
  }
  if {$partition_only} {
    set_dont_touch [get_nets [$net getName]]
    incr kept
  }
}
utl::info FLW 960 "$kept partition ports left without buffers."
