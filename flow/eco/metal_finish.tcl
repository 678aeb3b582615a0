foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)
write_db $::env(ECO_FINAL_ODB)

# the netlist leaves out fill, taps and other cells without function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[llength [$master getMTerms]] > 0 && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {$signal} {
        continue
      }
    }
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(ECO_FINAL_NETLIST)
