source $::env(FLOW_DIR)/clock_port.tcl

proc output_net {block flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
  }
  return [$q getNet]
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block $name]
  }
  return [$port getNet]
}

# drop the tie and buffers that held a scan output at 0
proc free_output {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set core_chains 7
set band_height [expr {50 * $dbu}]

# scan flops by clock domain
set domain_flops [dict create core {} axi {}]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  switch -- [clock_port $inst] {
    clk {dict lappend domain_flops core $inst}
    axi_aclk {dict lappend domain_flops axi $inst}
    default {error "scan: [$inst getName] is clocked by neither clk nor axi_aclk"}
  }
}

# a synchronizer's first stage travels with the stage that samples it
set follower [dict create]
set followed [dict create]
set all_flops [concat [dict get $domain_flops core] [dict get $domain_flops axi]]
foreach pattern $::env(SCAN_SYNC_FIRST_STAGES) {
  set matches {}
  foreach inst $all_flops {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "scan: [llength $matches] flops match the synchronizer stage $pattern"
  }
  set first [lindex $matches 0]
  set second ""
  set net [[$first findITerm Q] getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [lsearch -exact $scan_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
        set second [$iterm getInst]
      }
    }
  }
  if {$second eq ""} {
    error "scan: synchronizer stage [$first getName] feeds no second stage"
  }
  dict set follower $first $second
  dict set followed $second $first
}

# serpentine order over horizontal bands, cut into chains of equal length
set chains {}
foreach domain {core axi} count [list $core_chains 1] {
  set units {}
  foreach inst [dict get $domain_flops $domain] {
    if {[dict exists $followed $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    set members [list $inst]
    if {[dict exists $follower $inst]} {
      lappend members [dict get $follower $inst]
    }
    lappend units [list $band $key $members]
  }
  # lsort is stable, so the bands keep their order along x
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]

  set total [llength [dict get $domain_flops $domain]]
  set chain {}
  set placed 0
  foreach unit $units {
    lappend chain {*}[lindex $unit 2]
    incr placed [llength [lindex $unit 2]]
    set closed [llength $chains]
    if {$domain eq "axi"} {
      set closed [expr {$closed - $core_chains}]
    }
    if {$closed < $count - 1 && $placed >= round(($closed + 1) * double($total) / $count)} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
}

# stitch: scan_in[i], the flops in order, scan_out[i]
set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    error "scan: chain $index has no flops"
  }
  set net [port_net $block "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SCD] connect $net
    set net [output_net $block $flop]
  }
  free_output $block "scan_out\[$index\]"
  [$block findBTerm "scan_out\[$index\]"] connect $net
  puts "scan: chain $index, [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
