# the platform's values are nominal, and sign-off extracts the slow corner at
# 1.12 and the fast corner at 0.88 of nominal capacitance, so each corner's
# estimate scales the platform's capacitance by the same factor
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach {corner factor} $::env(CORNER_CAPACITANCE) {
  foreach line $rc_lines {
    if {![regexp {^set_(layer|wire)_rc } $line]} {
      continue
    }
    if {[regexp -- {-capacitance (\S+)} $line -> capacitance]} {
      regsub -- {-capacitance \S+} $line "-capacitance [expr {$capacitance * $factor}]" line
    }
    {*}$line -corner $corner
  }
}
