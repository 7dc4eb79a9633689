# ------------------------------------------------------------------------------
# pdn.tcl : strip ring, straps and macro connections
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Global connections
# ------------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Strip grid
# ------------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE

# TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside
# them for more than 50 um (the kit's recommended rule TM2.bR), so the two
# rings stand 5 um apart. The inner ring (VSS) moves out to the core by 1 um
# and the outer ring (VDD) stays where it was.
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
  -core_offsets 5.0

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# TopMetal1 straps serve the spine and the north band. Over a partition they
# give way to its own TopMetal1 straps.
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.16 -offset 10.0 \
  -extend_to_core_ring

# TopMetal2 straps run the length of the strip over the partitions and stop
# below the north band, whose tracks carry the clock trunk.
set block [ord::get_db_block]
set fiber_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "botda_fiber"} {
    set fiber_top [expr {max($fiber_top, [[$inst getBBox] yMax])}]
  }
}
set fiber_top  [expr {double($fiber_top) / [$block getDbUnitsPerMicron]}]
set core_floor [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
set strap_sets [expr {int(($fiber_top - $core_floor - 50.0) / 60.0) + 1}]

add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 60.0 -offset 10.0 \
  -number_of_straps $strap_sets -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------
# A partition's supply pins are its TopMetal1 straps, joined from the strip's
# TopMetal2 straps.
define_pdn_grid -name fiber -macro -cells botda_fiber -voltage_domains CORE \
  -grid_over_boundary

add_pdn_connect -grid fiber -layers {TopMetal1 TopMetal2}

# ------------------------------------------------------------------------------
# Spine SRAMs
# ------------------------------------------------------------------------------
# The SRAMs' supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Metal5
# straps cross them and rise to the spine's TopMetal1 straps.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.16 -offset 5.04

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
