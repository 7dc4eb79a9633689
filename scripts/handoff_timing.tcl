# ------------------------------------------------------------------------------
# handoff_timing.tcl : worst slack from the hand-off views at one corner
# ------------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

puts [format "HANDOFF setup %.4f hold %.4f" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
