# ------------------------------------------------------------------------------
# read_skew.tcl : sum bank read registers clocked after their SRAM
# ------------------------------------------------------------------------------
# The SRAM's read takes most of the cycle at the slow corner (7.8 ns from
# clock to data), so its read registers have no time to give away. The tree
# builder clocked them only 0.04 to 0.08 ns after their SRAM (0.29 ns in
# release 2.0), and with the early and late derates the read closed at
# +0.170 ns. A leaf whose read registers the tree clocks less than
# READ_SKEW_MARGIN ns after their SRAM gets a driver one size smaller, which
# clocks its registers a little later. A buffer on the leaf instead clocked
# them 0.15 ns later and raised the strip's flat skew from 0.211 to 0.396
# ns. The registers' outputs have more than 1.5 ns of slack.

set block  [ord::get_db_block]
set margin $::env(READ_SKEW_MARGIN)
set resized 0

foreach bank {0 1 2 3} {
  set sram_at [get_property [get_pins "u_accum.g_bank\\\[$bank\\\].u_ram.u_sram/A_CLK"] arrival_max_rise]
  set leaves {}
  foreach pin [get_pins -of_objects [get_cells "u_accum.read_data_q\\\[$bank\\\]*"] -filter "name == CLK"] {
    if {[get_property $pin arrival_max_rise] < $sram_at + $margin} {
      lappend leaves [get_full_name [get_nets -of_objects $pin]]
    }
  }
  foreach leaf [lsort -unique $leaves] {
    set driver ""
    foreach iterm [[$block findNet $leaf] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} [[$driver getMaster] getName] -> family size]} {
      continue
    }
    set smaller [dict get {16 8 8 4 4 2 2 1 1 1} $size]
    if {$smaller != $size} {
      replace_cell [$driver getName] ${family}_$smaller
      incr resized
    }
  }
}

utl::info FLW 994 "Sum bank read registers: $resized leaf drivers made one size smaller."
