proc clock_port {flop} {
  set iterm [$flop findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set drivers {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        lappend drivers [$candidate getInst]
      }
    }
    # The placement flow's walk took a net's last driver and the ECO stage's
    # its first, which differ only on a shorted clock net. Neither driver is
    # the clock there, so the walk stops with an error.
    if {[llength $drivers] > 1} {
      error "clock net [$net getName] of [$flop getName] has [llength $drivers] drivers:\
        [lmap driver $drivers {$driver getName}]"
    }
    if {[llength $drivers] == 0} {
      return ""
    }
    set driver [lindex $drivers 0]

    # through a clock gate by its clock pin, through a buffer by its input
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
