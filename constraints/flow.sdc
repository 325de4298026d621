# CLOCKS
create_clock -name clk_pix -period 7.299 [get_ports clk_pix]
set_clock_uncertainty -setup 0.22 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

create_clock -name clk_apb -period 20.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.6 [get_clocks clk_apb]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CLOCK MODEL BEFORE THE TREE
# Until the tree exists, the registers see each clock at the mean latency of run R09's
# tree at the slow corner. The port delays then count from that time, as the port budgets
# do from the mean arrival once the tree is built. The extra setup uncertainty is the worst
# loss that the tree's skew and its 5% derate gave a register or port path of each clock in
# R09. The SDC is read again after the tree, which clears the clock settings.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set pixel_model_latency 1.89
  set_clock_latency $pixel_model_latency [get_clocks clk_pix]
  set_clock_latency 0.95 [get_clocks clk_apb]
  set_clock_uncertainty -setup [expr {0.22 + 0.72}] [get_clocks clk_pix]
  set_clock_uncertainty -setup [expr {0.6 + 0.23}] [get_clocks clk_apb]

  # The root clock gates sit at the pin and see the clock long before the registers. Under
  # an ideal clock a pin latency passes on to the registers behind the pin, so each gate's
  # output gets the registers' mean latency back.
  set_clock_latency 0.42 [get_pins u_cg_*/u_cell/CLK]
  set_clock_latency $pixel_model_latency [get_pins u_cg_*/u_cell/GCLK]
} else {
  # Pin latencies outlive a new create_clock and would override the propagated arrival
  set pixel_model_latency 0.0
  unset_clock_latency [get_pins {u_cg_*/u_cell/CLK u_cg_*/u_cell/GCLK}]
}

# INTERFACES
source constraints/interface.sdc
source constraints/crossings.sdc
source constraints/scan.sdc

# SCAN CONTROLS
# scan_en and scan_mode stay free here, so the flow also repairs the shift paths for hold.
# They get the scan budget against the functional clock.
set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_en scan_mode}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_en scan_mode}]
# The scan controls reach the clk_apb registers too. They are static in operation and
# change with both tester clocks in shift, so they get one clk_apb period there rather
# than the 5.0 ns crossing bound, which would count the pixel tree's latency as well.
# The budget's reference pin brings that latency in at launch after the tree, so the
# bound before the tree is shorter by the model's latency.
set_max_delay -ignore_clock_latency [expr {20.0 - $pixel_model_latency}] -from [get_ports {scan_en scan_mode}] \
  -to [get_clocks clk_apb]
