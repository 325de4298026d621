# Analysis script of the RC trace on run R26 (not part of the flow or CI).
# Reports the pair_select paths into two lane feed stages stage by stage, with the
# global-route estimate (STAGE=grt, DB=5_1_grt.odb) or the routed extraction
# (STAGE=routed, DB=6_final.odb, SPEF=6_final.spef) of the base variant, slow corner,
# constraints/func.sdc. LIBS_STD, LIBS_SRAM and RC (the platform's setRC.tcl) name
# the inputs; run from the top of a checkout.
read_liberty $::env(LIBS_STD)
read_liberty $::env(LIBS_SRAM)
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(RC)
set_propagated_clock [all_clocks]
if {$::env(STAGE) eq "grt"} { estimate_parasitics -global_routing } else { read_spef $::env(SPEF) }
foreach ep {u_lane3/u_feed/stage[97]$_DFF_P_/D u_lane2/u_feed/stage[156]$_DFF_P_/D} {
  report_checks -through [get_pins u_row_buffer/pair_select\$_DFF_PN0_/Q] -to [get_pins $ep] \
    -fields {cap slew fanout input_pins} -digits 3
}
