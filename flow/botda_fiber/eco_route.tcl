# ------------------------------------------------------------------------------
# eco_route.tcl : touched nets routed, every other wire held
# ------------------------------------------------------------------------------

# The router loads sound wires and completes cut-back nets, but it also moves
# other nets' wires to make way, clock nets included. Every net that the fix
# does not touch is therefore special while it routes, so its wires stay as
# drawn.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

set block [ord::get_db_block]
set list [open $::env(ECO_NETS)]
foreach line [split [read $list] "\n"] {
  if {[string match "net *" $line]} {
    set touched([string range $line 4 end]) 1
  }
}
close $list

set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists touched([$net getName])]} {
    $net setSpecial
    lappend held $net
  }
}
foreach name [array names touched] {
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 990 "Touched net $name is not in the design."
  }
}
utl::info FLW 990 "[array size touched] nets routed, [llength $held] held"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The layer range stays that of the layout, since the router routes anew any
# net with wire above its top layer. Global routing gets no capacity above
# the fix's top layer instead, so that new wire stays below it.
source $::env(FASTROUTE_TCL)
set above 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$above && [$layer getRoutingLevel] <= [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
    set_global_routing_layer_adjustment [$layer getName] 1.0
  }
  if {[$layer getName] eq $::env(ECO_TOP_LAYER)} {
    set above 1
  }
}
global_route -verbose

# The detailed router may leave the global route's layers, so the layers
# that must not change are blocked for it, but for the touched nets' own
# wire there.
set blockages {}
set file [open $::env(ECO_BLOCKAGES)]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line layer x1 y1 x2 y2
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
}
close $file

# No diode may be added, so antennas are checked below and mended in wire.
# The route's own count takes the blockages over held wire for violations,
# so the design is checked again once they are gone.
detailed_route -verbose 1 -skip_antennas -or_seed $::env(ECO_ROUTE_SEED)

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach net $held {
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
