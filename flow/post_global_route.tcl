# REPAIR
# The flow's own repair at this stage reroutes each changed net with the full congestion
# rounds, and stalled for over 25 minutes at 22,000 of 55,000 nets. Here the reroutes
# during repair get five rounds and may overflow, and a full global route follows.
grt::set_congestion_iterations 5
grt::set_allow_congestion 1
repair_design_helper
set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
repair_timing_helper
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] sram_diodes.tcl]
reconnect_sram_diodes
global_route -start_incremental -congestion_iterations 5 -allow_congestion
detailed_placement
global_route -end_incremental -congestion_iterations 5 -allow_congestion

# ANTENNAS
# Diodes only, because jumpers live in routes that the full route below replaces.
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] antenna_kept_nets.tcl]
grt::set_congestion_iterations 5
grt::set_allow_congestion 1
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) -diode_only
check_placement -verbose

# FULL ROUTE
# Stops on any overflow, as the first route does.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::global_route_congestion_report

# SETUP AND HOLD AFTER THE FULL ROUTE
# The full route gives the nets other routes than the short rounds of the repair did,
# and with them other delays and clock arrivals. On run R20 hold went from +0.026 ns
# after the repair to -0.304 ns at 212 endpoints after the full route, and the ECO round
# found no room near four of them. On run R24 the setup repair above found no endpoint
# under the stage margin, but on the full route the worst setup slack was 0.080 ns, and
# the row buffer's pair_select path into u_lane2/u_feed/stage[97] read 0.370 ns through
# sg13g2_buf_1 stages and lost 0.70 ns more to the routed extraction. Setup is repaired
# to the stage margin and hold again on this route, and the whole design is routed once
# more, with no overflow allowed. An
# incremental route of only the changed nets detoured them around the channel mouths
# instead: one net of the row buffer's pair_select tree came to 0.24 pF, and setup to
# -1.361 ns (run R22).
estimate_parasitics -global_routing
grt::set_congestion_iterations 5
grt::set_allow_congestion 1
repair_timing_helper
detailed_placement
reconnect_sram_diodes
check_placement -verbose
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::global_route_congestion_report

check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

set ::env(STAGE) 5_1_grt
set ::env(PARASITICS) session
set ::env(TREE) 1
source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] report_timing.tcl]
