# SCAN PORTS
# The tester's board delay on scan data is taken as a quarter of the pixel clock period,
# 10 ns at the 40 ns shift period, each way.
set scan_budget [expr {0.25 * [get_property [get_clocks clk_pix] period]}]
set scan_outside [at_mean_arrival clk_pix]

set_input_delay {*}$scan_outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out[*]}]

# CHAIN 7 INTO THE REGISTER FILE
# scan_in[7] feeds the clk_apb flops at the head of chain 7. Where the clocks are
# asynchronous this is a crossing, and the 5.0 ns crossing bound would also count the scan
# budget and the pixel tree's latency. The register file samples it within one of its own
# 20 ns cycles, so that is the bound instead. Before the tree the flow's clock model
# takes the pixel latency that the reference pin brings in off the bound.
set scan_in_bound 20.0
if {[info exists pixel_model_latency]} {
  set scan_in_bound [expr {$scan_in_bound - $pixel_model_latency}]
}
set_max_delay -ignore_clock_latency $scan_in_bound -from [get_ports {scan_in[7]}] -to [get_clocks clk_apb]
