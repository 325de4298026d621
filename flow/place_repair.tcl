# REPAIR AFTER PLACEMENT
# Hold is repaired here as well as after the tree. The delay cells that it puts on the
# APB input paths cost those paths several ns of setup at the slow corner, and the
# placement's slack must already carry that loss. Setup works to the placement's
# stage margin.
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(PLACE_HOLD_SLACK_MARGIN)
repair_timing_helper
source [file join [file dirname $::env(POST_RESIZE_TCL)] sram_diodes.tcl]
reconnect_sram_diodes
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
