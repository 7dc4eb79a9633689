# ------------------------------------------------------------------------------
# eco_check.tcl : routed fix checked and saved for the final steps
# ------------------------------------------------------------------------------

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# A DEF carries no core area, so the outline's own is set again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(CORE_AREA) x1 y1 x2 y2
$block setCoreArea [odb::Rect [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
  [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]

# The restored wire must be clean beside the new routes.
detailed_route -check_only -output_drc $::env(ECO_DRC_REPORT)
set drc [open $::env(ECO_DRC_REPORT)]
set violations [regexp -all {violation type} [read $drc]]
close $drc
if {$violations > 0} {
  utl::error FLW 991 "$violations routing violations are left."
}

# No diode may be added, so an antenna violation stops the fix here.
set antennas [check_antennas -verbose]
if {$antennas > 0} {
  utl::error FLW 992 "$antennas nets break the antenna rules."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
