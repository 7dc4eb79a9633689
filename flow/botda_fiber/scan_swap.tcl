# ------------------------------------------------------------------------------
# scan_swap.tcl : every flop swapped for its muxed-D scan twin
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# Scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap
# The twin has two more pins, which swapMaster refuses, so each flop is
# rebuilt under its own name with its connections.
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $twins [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $enable_net
}

# Every sequential cell must now be a scan flop or a clock gate.
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name] || [string match sg13g2_dl\[hl\]* $name]} {
    utl::error FLW 911 "[$inst getName] ($name) has no scan twin."
  }
}
utl::info FLW 912 "Scan swap: [llength $flops] flops."
