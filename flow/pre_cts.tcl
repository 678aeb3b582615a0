# the SRAM clock pins are taken off the clock while the tree is built, so that
# the bound on skew covers the registers alone. post_cts.tcl hangs them back.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "sram clock: [llength $::sram_clock_pins] clock pins taken off the tree"
