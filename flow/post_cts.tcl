# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival once the tree exists, so the SDC is
# read again with the tree marked as built.
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

source [file join [file dirname $::env(POST_CTS_TCL)] sram_clocks.tcl]
source [file join [file dirname $::env(POST_CTS_TCL)] sram_diodes.tcl]

# REPAIR
# Setup and hold at both corners at once, setup to the tree's stage margin and hold with
# the margin from the configuration.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper
reconnect_sram_diodes
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# CLOCK NETS WITHOUT NON-DEFAULT RULES
# The tree builder gives the upper clock nets a non-default rule. When a global route
# that allows overflow ends with some, as the trial route below and the repair rounds of
# the global-route stage may, the router drops those rules one net at a time and repeats
# its rounds after each: on run R21 a single overflowing cell at the mouth of the channel
# under RB1 kept the stage in that loop for over two hours. Trial T9 (R26's tree, the rules
# kept through the global-route stage) dropped two rules after a full 100 rounds each
# and was stopped. The clock nets are routed with the default rule from here on.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 816 "post_cts: non-default rule taken off $ndr_nets nets"

# REPAIR ON A TRIAL GLOBAL ROUTE
# Placement estimates draw each net as a Steiner tree on the mean of the four layers and
# miss the detours of the long nets across the row-buffer stack. On run R26 the global
# route found 65 drivers over the 0.6 ns slew limit, among them the sg13g2_buf_1 and
# buf_2 stages of the row buffer's pair_select tree (0.87 ns at place17192/X, 812 um).
# Those paths were then the only long-wire paths among the 200 worst at global route,
# and the estimate read their coupled nets 8 to 28% low (requirement 4). Repairing them
# at the global-route stage overflowed the channel ends (trials T7 and T8). Here a trial
# global route gives route-aware parasitics to slew repair and then to setup and hold
# repair at the tree's own margins, while the legalizer still has room. The
# global-route stage then routes afresh from the repaired placement.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
repair_design_helper
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
repair_timing_helper
reconnect_sram_diodes
detailed_placement
check_placement -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators -max_count 5
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
