proc place_planned_macro {name key master orient x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    if {[lsearch -exact [split [$inst getName] "./"] $key] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances of $master under $key"
  }

  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "macro $name [$inst getName] $orient at $x $y"
}

exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/floorplan.py --side $::env(DIE_SIDE) --margin $::env(CORE_MARGIN) \
  --halo $::env(MACRO_HALO) --pins $::env(FIXED_PINS) --output $::env(FLOORPLAN_PLAN)
source $::env(FLOORPLAN_PLAN)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# every macro is in the plan
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) is not in the floorplan"
  }
}

# macro keep-outs
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# empty notch
# rows that reach past the inner corner of the core are cut back to the upper arm
set notch [expr {round($notch_corner * $dbu)}]
set die [expr {round($die_side * $dbu)}]
set core_corner [expr {round(($notch_corner - $core_margin) * $dbu)}]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $core_corner} {
    continue
  }
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set site_width [$site getWidth]
  set sites [expr {($core_corner - $row_x) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL $sites $site_width
}

odb::dbBlockage_create $block $core_corner $core_corner $die $die

# the router reads a pin that abuts an obstruction as a short, so on the
# layer of the notch pins the obstruction keeps one spacing off the edge
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set clearance 0
  if {[$layer getName] eq $notch_pin_layer} {
    set clearance [$layer getSpacing]
  }
  odb::dbObstruction_create $block $layer [expr {$notch + $clearance}] $notch $die $die
}

source $::env(FLOW_DIR)/scan_replace.tcl
