# Each SRAM read is captured by the register on its A_DOUT net, which goes
# onto the site nearest its pin, outside the halo, ahead of global placement.
# A read takes most of the period at the slow corner, so the capture net must
# stay a stub with no buffer on it.
source $::env(FLOW_DIR)/free_sites.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [free_row_table $block]
set offset [expr {round(($::env(MACRO_HALO) + 1) * $dbu)}]
set window [expr {round($::env(CAPTURE_REGISTER_WINDOW) * $dbu)}]

set placed 0
set total 0
foreach macro [$block getInsts] {
  set master [[$macro getMaster] getName]
  if {![[$macro getMaster] isBlock]
      || ![llength [lmap size $::env(CAPTURE_REGISTER_MACROS) {if {[string match "*_${size}_*" $master]} {set size} else continue}]]} {
    continue
  }
  set box [$macro getBBox]
  set captures {}
  foreach iterm [$macro getITerms] {
    if {![string match "A_DOUT*" [[$iterm getMTerm] getName]]} {
      continue
    }
    # an unread output has no load, and a read one exactly one register
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set flops {}
    set others 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $macro} {
        continue
      }
      if {[[$load getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        lappend flops $inst
      } else {
        incr others
      }
    }
    if {[llength $flops] == 0 && $others == 0} {
      continue
    }
    if {[llength $flops] != 1 || $others != 0} {
      error "capture registers: [$macro getName] [[$iterm getMTerm] getName] has [llength $flops] registers and $others other loads"
    }
    lassign [$iterm getAvgXY] found x y

    # out of the macro's edge that holds the pin
    set distances [list [list [expr {$y - [$box yMin]}] 0 -1] [list [expr {[$box yMax] - $y}] 0 1] \
      [list [expr {$x - [$box xMin]}] -1 0] [list [expr {[$box xMax] - $x}] 1 0]]
    lassign [lindex [lsort -integer -index 0 $distances] 0] edge dx dy
    lappend captures [list [lindex $flops 0] [expr {$x + $dx * $offset}] [expr {$y + $dy * $offset}]]
  }
  foreach entry $captures {
    lassign $entry inst x y
    set cost [place_near rows $inst $x $y $window]
    if {$cost eq ""} {
      error "capture registers: no free site for [$inst getName] within $::env(CAPTURE_REGISTER_WINDOW) um"
    }
    incr placed
    set total [expr {$total + $cost}]
  }
}
if {$placed == 0} {
  error "capture registers: none found"
}
puts [format "capture registers: %d placed by their A_DOUT pins, mean distance %.1f um" \
  $placed [expr {double($total) / $placed / $dbu}]]
