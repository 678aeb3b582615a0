source $::env(FLOW_DIR)/unit_walk.tcl

# sign-off's power analysis of the final layout, read again from its own folder
set signoff $::env(POWER_SIGNOFF)
set macro_libs [lsort [glob -nocomplain $signoff/power/macro*.lib]]
if {[llength $macro_libs] == 0} {
  error "power cells: no macro Liberty in $signoff/power"
}
foreach lib [list $::env(POWER_LIBERTY) {*}$macro_libs] {
  read_liberty $lib
}
read_db $signoff/layout/final.odb

# the extraction's divider is read from its header, and set back for the names that follow
set spef $signoff/parasitics/typ_1p20V_25C.spef
set stream [open $spef]
set divider ""
for {set line 0} {$line < 40 && [gets $stream text] >= 0} {incr line} {
  if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} {
    break
  }
}
close $stream
if {$divider eq ""} {
  error "power cells: no DIVIDER in the header of $spef"
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff/power/ports.sdc
namespace eval ::so {}
source $signoff/activity/activity.tcl

set block [ord::get_db_block]
set unit_of [unit_walk $block]

# clock network, from each root port through buffers, inverters and clock gates
set tree [dict create]
foreach root {clk axi_aclk} {
  set bterm [$block findBTerm $root]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "power cells: no net on the clock port $root"
  }
  set queue [list [list [$bterm getNet] 0]]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net gated
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $tree $inst]} {
        error "power cells: [$inst getName] is reached twice from the clock ports"
      }
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_slgcp_* $master]} {
        set role gate
        set below 1
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set role buffer
        set below $gated
      } else {
        dict set tree $inst [list sink $root $gated $pin]
        continue
      }
      dict set tree $inst [list $role $root $gated $pin]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $below]
        }
      }
    }
  }
}

# hold cells that lead to an output port, alone or through other hold cells
proc reaches_port {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return 1
      }
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if {$next ne $inst && [string match hold* [$next getName]] && [reaches_port $next]} {
        return 1
      }
    }
  }
  return 0
}

# every leaf cell with its unit, place in the clock network and power; the
# timer's trace of the same analysis gives each pin's internal power
set scene [sta::cmd_scene]
sta::set_debug power 2
sta::redirect_file_begin $::env(POWER_TRACE)
set powers [dict create]
foreach inst [sta::network_leaf_instances] {
  dict set powers [string map {\\ {}} [get_full_name $inst]] [sta::instance_power $inst $scene]
}
sta::redirect_file_end
sta::set_debug power 0

set table [open $::env(POWER_CELLS) w]
puts $table [join {instance master unit kind tree root gated clock_pin to_port internal_w switching_w leakage_w} \t]
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers $name]} {
    continue
  }
  set master [$inst getMaster]
  set unit ""
  if {[dict exists $unit_of $inst]} {
    set unit [dict get $unit_of $inst]
  } elseif {[$master isBlock]} {
    set head [lindex [split $name .] 0]
    if {[string match u_* $head] && $head ne $name} {
      set unit $head
    }
  }
  lassign {"" "" "" ""} role root gated clock_pin
  if {[dict exists $tree $inst]} {
    lassign [dict get $tree $inst] role root gated clock_pin
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst isPhysicalOnly] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match ENDCAP* [$master getType]]} {
    set kind physical
  }
  set to_port ""
  if {[string match hold* $name]} {
    set to_port [reaches_port $inst]
  }
  puts $table [join [list $name [$master getName] $unit $kind $role $root $gated $clock_pin $to_port \
    {*}[lrange [dict get $powers $name] 0 2]] \t]
  incr count
}
close $table
if {$count != [dict size $powers]} {
  error "power cells: [dict size $powers] cells in the timer, $count of them found in the layout"
}
puts "power cells: $count cells, [dict size $unit_of] reached by the unit walk, [dict size $tree] in the clock network"
