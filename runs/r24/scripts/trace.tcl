# Analysis script of record R24 (not part of the flow), run through the flow's "run" target with TR_DB, TR_SDC, TR_PAR and TR_OUT set.
# The reports go to the run's log; TR_OUT gets the worst slacks.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TR_DB) $::env(TR_SDC)
if {$::env(TR_PAR) eq "grt"} {
  source $::env(FASTROUTE_TCL)
  source $::env(ROOT)/flow/channel_group.tcl
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(TR_SPEF)
}
set out [open $::env(TR_OUT) w]
puts $out "setup slow [sta::worst_slack -max -scene slow]  hold fast [sta::worst_slack -min -scene fast]"
foreach ep {u_lane2/u_feed/stage[97]$_DFF_P_/D} {
  report_checks -through [get_pins u_row_buffer/pair_select\$_DFF_PN0_/Q] -to [get_pins $ep] -scene slow -fields {cap slew fanout} -format full_clock_expanded -digits 3
}
report_checks -through [get_pins u_row_buffer/pair_select\$_DFF_PN0_/Q] -scene slow -group_path_count 30 -endpoint_path_count 1 -format end
close $out
