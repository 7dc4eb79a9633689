# ------------------------------------------------------------------------------
# pdn.tcl : partition power grid with SRAM straps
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
# Partition grid
# ------------------------------------------------------------------------------
# The TopMetal1 straps run over the whole partition and are its supply pins,
# which the top joins from TopMetal2. The via stacks down to the rails set
# the drop (20 ohm a cut), so each net gets a strap every 16.72 um.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 16.72 -offset 4.18 \
  -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------
# The SRAMs' supplies (VDD!, VDDARRAY!, VSS!) run upright on Metal4. Metal5
# straps cross them and rise to the partition's TopMetal1 straps.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.16 -offset 5.04

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
