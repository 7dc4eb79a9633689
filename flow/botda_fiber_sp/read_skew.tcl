# ------------------------------------------------------------------------------
# read_skew.tcl : sum bank read registers clocked after their bank
# ------------------------------------------------------------------------------
# The bank's read takes most of the cycle at the slow corner, so its read
# registers have no time to give away. A leaf that clocks them less than
# READ_SKEW_MARGIN ns after their bank gets a driver one size smaller, which
# clocks them a little later. A buffer on the leaf would add far more skew.
# The read registers are found from each bank's read data pins, through
# buffers that repair may have put there.

set block  [ord::get_db_block]
set margin $::env(READ_SKEW_MARGIN)

proc read_registers {bank} {
  set found {}
  set pending {}
  foreach iterm [$bank getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]
}

# The timer takes the brackets of flattened instance names escaped.
proc clock_pin {inst pin} {
  return [get_pins "[string map {[ \\[ ] \\]} [$inst getName]]/$pin"]
}

set resized 0
set registers 0
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} {
    continue
  }
  set bank_at [get_property [clock_pin $bank A_CLK] arrival_max_rise]
  set leaves {}
  foreach inst [read_registers $bank] {
    incr registers
    if {[get_property [clock_pin $inst CLK] arrival_max_rise] < $bank_at + $margin} {
      lappend leaves [[[$inst findITerm CLK] getNet] getName]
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

if {!$registers} {
  utl::error FLW 995 "No read register found at the sum banks' read data pins."
}
utl::info FLW 996 "Sum bank read registers: $registers, $resized leaf drivers made one size smaller."
