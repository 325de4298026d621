# Analysis script of record R24 to R27 (not part of the flow): the pins of the nets at the given pins, with places (DB, PINS).
read_db $::env(DB)
set block [ord::get_db_block]
foreach pinname $::env(PINS) {
  lassign [split $pinname /] iname mname
  set inst [$block findInst $iname]
  set net [[$inst findITerm $mname] getNet]
  puts "net [$net getName]"
  foreach it [$net getITerms] {
    set i [$it getInst]
    puts [format "  %-40s %-6s %-22s %s %s" [$i getName] [[$it getMTerm] getName] [[$i getMaster] getName] [$it getIoType] [lmap v [$i getLocation] {expr {$v/1000.0}}]]
  }
  foreach bt [$net getBTerms] { puts "  port [$bt getName]" }
  # driver's input net too
  foreach it [$net getITerms] {
    if {[$it getIoType] eq "OUTPUT"} {
      set d [$it getInst]
      foreach in [$d getITerms] {
        if {[$in getIoType] eq "INPUT" && [$in getNet] ne "NULL"} { puts "  driver input [[$in getMTerm] getName] net [[$in getNet] getName]" }
      }
    }
  }
}
