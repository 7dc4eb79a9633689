# ------------------------------------------------------------------------------
# post_cts.tcl : partition repair after the tree, reset port buffer kept
# ------------------------------------------------------------------------------

# Chain port buffers at their pins
# The first layout left the partition's chain port buffers where global
# placement put them, up to 900 um from their pins, which gave the top a
# 0.175 pF pin and 1.12 ns edges on a chain net. The 115 MHz grade's script
# stands each at its pin before the repair, as in that grade.
source flow/botda_fiber_115/port_buffers.tcl
estimate_parasitics -placement
repair_design_helper

source flow/botda_fiber/post_cts.tcl

# Reset port buffer
# The repair after the tree rebuffered the reset pin's net and left the
# synchronizer's two registers on the pin itself, which sign-off's port
# buffer rule refuses. Every load of the pin's net that is not a buffer
# moves behind a buffer at the pin.
set block [ord::get_db_block]
set pin   [$block findBTerm rst_n]
set net   [$pin getNet]
set loads {}
foreach iterm [$net getITerms] {
  if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    lappend loads $iterm
  }
}
if {[llength $loads]} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] rst_n_port_buffer]
  set out    [odb::dbNet_create $block rst_n_port_buffer_out]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  set box [$pin getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
}
utl::info FLW 998 "Reset pin: [llength $loads] loads moved behind a port buffer."
