# Slew of the reset trunk's pins at the slow corner and routed length of its nets, on a
# final database with sign-off's slow-corner SPEF. Run from the checkout with:
#   ODB=.../eco/6_final.odb PLAT=build/platform/ihp-sg13g2 SRAMLIB=<SRAM slow Liberty>
#   SRC=<checkout> SPEF=build/signoff/ric_top/parasitics/slow_1p08V_125C.spef
#   NETS="pix_rst_n_5_0 eco_reset_trunk_buffer_0_net pix_rst_n_4_0"
#   openroad -no_splash -exit -threads 2 runs/r35/reset_trunk.tcl
read_db $::env(ODB)
read_liberty $::env(PLAT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(SRAMLIB)
set ::clock_tree_built 1
cd $::env(SRC)
read_sdc constraints/func.sdc
read_spef $::env(SPEF)
foreach n $::env(NETS) {
  report_wire_length -net $n -detailed_route -verbose
  foreach p [get_pins -of_objects [get_nets $n]] {
    puts [format "%s %s %s slew %.4f" $n [get_full_name $p] [get_property $p direction] [get_property $p slew_max]]
  }
}
