# Analysis script of record R24 (not part of the flow): slews of the reset tree levels and the scan_en port at the slow corner, on a final database with a SPEF (DB, SPEF, LIB_CELLS and LIB_SRAM as sign-off read them), run from the clone's top folder.
read_liberty $::env(LIB_CELLS)
read_liberty $::env(LIB_SRAM)
read_db $::env(DB)
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
foreach root {pix_rst_n apb_rst_n} {
  foreach level {1 2 3 4 5} {
    set worst 0; set wp ""
    foreach inst [get_cells -quiet ${root}_buffer_${level}_*] {
      set net [get_nets -of [get_pins [get_full_name $inst]/X]]
      foreach p [get_pins -of $net -filter "direction==input"] {
        set s [get_property $p slew_max]
        if {$s > $worst} { set worst $s; set wp [get_full_name $p] }
      }
    }
    puts [format "%s level %d worst load slew %.3f at %s" $root $level $worst $wp]
  }
}
foreach p {input9485/A ANTENNA_52/A} { puts "$p [get_property [get_pins $p] slew_max]" }
