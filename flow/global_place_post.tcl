# AFTER GLOBAL PLACEMENT
# Chains are stitched once the flops have places, then the root clock gates go to the
# clk_pix pin, both before repair buffers the new wires.
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] scan_stitch.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] clock_gates.tcl]
source [file join [file dirname $::env(POST_GLOBAL_PLACE_TCL)] sram_diodes.tcl]
place_sram_diodes
