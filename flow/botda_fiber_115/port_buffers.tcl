# ------------------------------------------------------------------------------
# port_buffers.tcl : chain port buffers placed at their pins
# ------------------------------------------------------------------------------
# A chain port's net crosses the channel to the neighbouring partition, whose
# pin capacitance is its own internal wire up to its port buffer. Global
# placement pulled those buffers up to 885 um into the band, which gave the
# top 0.127 pF pins and 1.1 ns edges on the chain nets. Each chain port's
# buffer now stands at its pin, and legalization moves it to a free site
# nearby. Where placement repair has put an inverter there, that cell is
# the one moved.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match ichn_* $name] && ![string match ochn_* $name]} {
    continue
  }
  set net [$bterm getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_antennanp $master]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT" && ![$iterm isOutputSignal]} {
      lappend buffer $inst
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      lappend buffer $inst
    }
  }
  if {[llength $buffer] != 1} {
    utl::error FLW 985 "Chain port $name has [llength $buffer] port cells, not one."
  }
  set inst [lindex $buffer 0]

  set box [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$core xMin]} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 987 "$moved chain port buffers placed at their pins."
