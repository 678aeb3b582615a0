foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FINAL_DEF)

set changed {}
set report [open $::env(ECO_NET_REPORT)]
gets $report
while {[gets $report line] >= 0} {
  lappend changed [lindex [split $line ,] 0]
}
close $report

# the changed nets' wire alone, over the cells around it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[$net getName] ni $changed} {
    odb::dbWire_destroy $wire
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {[llength $area] == 0} {
      set area [list $x $y $x $y]
    } else {
      lassign $area xl yl xh yh
      set area [list [expr {min($xl, $x)}] [expr {min($yl, $y)}] [expr {max($xh, $x)}] [expr {max($yh, $y)}]]
    }
  }
}
if {[llength $area] == 0} {
  puts "edit image: no changed net has wire"
  exit 1
}
set margin [expr {10 * $dbu}]
lassign $area xl yl xh yh
save_image -area [list [expr {double($xl - $margin) / $dbu}] [expr {double($yl - $margin) / $dbu}] \
    [expr {double($xh + $margin) / $dbu}] [expr {double($yh + $margin) / $dbu}]] \
  -resolution $::env(IMAGE_RESOLUTION) \
  -display_option [list "Nets/Power" false] \
  -display_option [list "Nets/Ground" false] \
  -display_option [list "Instances/Physical/*" false] \
  $::env(ECO_IMAGE)
