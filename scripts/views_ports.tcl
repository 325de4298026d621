# MODE
# The mode's own clocks, uncertainty, case analysis, derates, drivers, loads and bounds,
# applied at the harness ports. They are read as before the tree, so that no port budget
# refers to a register pin inside the block, and the clocks are propagated afterwards.
set ::clock_tree_built 0
source $::env(VIEWS_MODE_SDC)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# PORTS AT THE CLOCK EDGE
# Every data port of the interface and scan groups is timed from and to its clock's edge
# at the harness, so each slack is the margin that the block leaves a top.
set_input_delay 0.0 {*}$pixel_outside [concat $pixel_inputs $stream_inputs]
set_input_delay 0.0 {*}$apb_outside $apb_inputs
set_input_delay 0.0 {*}$scan_outside [get_ports {scan_in[*]}]
set_output_delay 0.0 {*}$pixel_outside $stream_outputs
set_output_delay 0.0 {*}$apb_outside $apb_outputs
set_output_delay 0.0 {*}$scan_outside [get_ports {scan_out[*]}]
