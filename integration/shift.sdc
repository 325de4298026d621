# CLOCK INSERTION
# The block's port budgets count from the mean clock arrival at its registers, and the
# chip's registers that talk to the block are clocked that much later than the block's
# clock pins. The figures below are the slow corner's. The integration note gives them per
# corner (section Clocks at the ports), and a session of another corner sets its own
# before it reads this file, because one figure cannot serve hold at both corners.
# The figures are not derated, so against the block's own sign-off every input reads 5%
# of the insertion better and every output 5% worse.
if {![info exists pix_insertion]} { set pix_insertion 1.989 }
if {![info exists apb_insertion]} { set apb_insertion 1.083 }

# CLOCKS
# Both clocks come from the tester at 25 MHz, in phase, so they are timed as one domain.
create_clock -name clk_pix -period 40.0 [get_ports clk_pix]
set_clock_uncertainty -setup 0.22 [get_clocks clk_pix]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pix]

create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_clock_uncertainty -setup 0.6 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.6 [get_clocks clk_apb]

set_propagated_clock [all_clocks]

# OPERATING CONDITIONS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_transition 0.6 [current_design]

# SCAN ON
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# CLOCK AND RESET PORTS
# The block's timing models are characterised with the transition of sg13g2_buf_4 at the
# clock pins, so the clocks keep that driver.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_pix clk_apb}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_pix_n rst_apb_n}]

# With scan_mode high the resets reach every flop of their domain. The tester holds them
# high during shift, and the block's bound is the shift period less 2.3 ns.
set_max_delay -ignore_clock_latency 37.7 -from [get_ports {rst_pix_n rst_apb_n}]
set_false_path -hold -from [get_ports {rst_pix_n rst_apb_n}]

# PIXEL INPUT
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_sof pix_sol pix_eol pix_eof}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $pixel_inputs
set_input_delay -clock clk_pix -max [expr {$pix_insertion + 2.6}] $pixel_inputs
set_input_delay -clock clk_pix -min $pix_insertion $pixel_inputs

# OUTPUT STREAM
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports out_ready]
set_input_delay -clock clk_pix -max [expr {$pix_insertion + 3.6}] [get_ports out_ready]
set_input_delay -clock clk_pix -min $pix_insertion [get_ports out_ready]

# An output delay counts back from the clock of the register that captures, so the
# insertion is subtracted here.
set stream_outputs [get_ports {out_data[*] out_valid out_sof out_eol}]
set_load 0.025 $stream_outputs
set_output_delay -clock clk_pix -max [expr {3.6 - $pix_insertion}] $stream_outputs
set_output_delay -clock clk_pix -min [expr {-$pix_insertion}] $stream_outputs

# APB
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $apb_inputs
set_input_delay -clock clk_apb -max [expr {$apb_insertion + 9.0}] $apb_inputs
set_input_delay -clock clk_apb -min $apb_insertion $apb_inputs

set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_load 0.005 $apb_outputs
set_output_delay -clock clk_apb -max [expr {9.0 - $apb_insertion}] $apb_outputs
set_output_delay -clock clk_apb -min [expr {-$apb_insertion}] $apb_outputs

# SCAN PORTS
# The tester's board delay is a quarter of the pixel period each way.
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {scan_in[*]}]
set_input_delay -clock clk_pix -max [expr {$pix_insertion + 10.0}] [get_ports {scan_in[*]}]
set_input_delay -clock clk_pix -min $pix_insertion [get_ports {scan_in[*]}]

set_load 0.015 [get_ports {scan_out[*]}]
set_output_delay -clock clk_pix -max [expr {10.0 - $pix_insertion}] [get_ports {scan_out[*]}]
set_output_delay -clock clk_pix -min [expr {-$pix_insertion}] [get_ports {scan_out[*]}]

# scan_in[7] heads chain 7 into the clk_apb flops, which sample it within 20 ns as in the
# functional mode.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {scan_in[7]}] -to [get_clocks clk_apb]
