# unit of each cell
# registers and macros carry their unit in their names, and the other cells
# take the unit of the nearest named cell over nets of few pins
proc unit_walk {block} {
  set unit_of [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isPhysicalOnly]} {
      continue
    }
    set head [lindex [split [$inst getName] .] 0]
    if {[string match u_* $head] && $head ne [$inst getName]} {
      dict set unit_of $inst $head
      lappend queue $inst
    }
  }

  set max_net_pins 16
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    set unit [dict get $unit_of $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > $max_net_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![dict exists $unit_of $neighbour] && ![[$neighbour getMaster] isBlock]} {
          dict set unit_of $neighbour $unit
          lappend queue $neighbour
        }
      }
    }
  }
  return $unit_of
}
