foreach lib $::env(PATHS_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# port budgets follow the tree once it is built
set ::clock_tree_built [expr {[info exists ::env(PATHS_CLOCK_TREE)] && $::env(PATHS_CLOCK_TREE)}]
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc register_group {name} {
  regsub {\$.*$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[*]} name
  return $name
}

# cells outside registers lose their module in flat synthesis, so units
# come from the registers, macros and named nets along the path
proc add_unit {units name} {
  if {[string first "." $name] > 0} {
    set unit [lindex [split $name "."] 0]
    if {[lsearch -exact $units $unit] < 0} {
      lappend units $unit
    }
  }
  return $units
}

report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# worst path of each pair of register groups, with the units it crosses
set count 0
set seen [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set key "[register_group $start] [register_group $finish]"
  if {[dict exists $seen $key]} {
    continue
  }
  dict set seen $key 1
  set cells {}
  set units {}
  set ends 0
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if {$pin eq [get_property $end startpoint] || $pin eq [get_property $end endpoint]} {
      incr ends
    }
    set units [add_unit $units [get_full_name $inst]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      set units [add_unit $units [get_full_name $net]]
    }
    if {[lsearch -exact $cells [get_full_name $inst]] < 0 && ![string match "*buf*" [get_property $inst ref_name]]} {
      lappend cells [get_full_name $inst]
    }
  }
  # logic depth leaves out buffers and the launching and capturing cells
  set depth [expr {max([llength $cells] - $ends, 0)}]
  puts [format "path %2d slack %7.3f depth %2d units %s\n  from %s\n  to   %s" \
    [incr count] [get_property $end slack] $depth [join $units " "] $start $finish]
  if {$count >= 20} {
    break
  }
}
