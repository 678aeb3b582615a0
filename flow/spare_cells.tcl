source $::env(FLOW_DIR)/clock_port.tcl
source $::env(FLOW_DIR)/free_sites.tcl
source $::env(FLOW_DIR)/unit_walk.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one cluster: master, count and the level that each input is tied to
set cluster_cells {
  sg13g2_sdfrbpq_1 1 {D 0 RESET_B 1}
  sg13g2_slgcp_1 1 {}
  sg13g2_inv_1 1 {A 0}
  sg13g2_inv_2 1 {A 0}
  sg13g2_nand2_1 2 {A 1 B 1}
  sg13g2_nor2_1 2 {A 0 B 0}
  sg13g2_a21oi_1 1 {A1 1 A2 1 B1 1}
  sg13g2_mux2_1 1 {A0 0 A1 0 S 0}
  sg13g2_xor2_1 1 {A 0 B 0}
  sg13g2_buf_2 1 {A 0}
}
set spare_flop sg13g2_sdfrbpq_1
set spare_gate sg13g2_slgcp_1
set cluster_size 0
foreach {master count levels} $cluster_cells {
  incr cluster_size $count
}
set spare_share 0.01
set tie_loads 8
set tie_cells {0 sg13g2_tielo 1 sg13g2_tiehi}
set tie_pins {0 L_LO 1 L_HI}

# cells that take part, and the unit of each
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isPhysicalOnly]} {
    lappend cells $inst
  }
}
set unit_of [unit_walk $block]

# cells, area by bin and clock domains of each unit
set bin [expr {100 * $dbu}]
set unit_cells [dict create]
set bin_area [dict create]
set unit_domains [dict create]
foreach inst $cells {
  if {![dict exists $unit_of $inst]} {
    continue
  }
  set unit [dict get $unit_of $inst]
  dict incr unit_cells $unit
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {[dict exists $bin_area $key $unit]} {
    set area [expr {$area + [dict get $bin_area $key $unit]}]
  }
  dict set bin_area $key $unit $area
  if {[$inst findITerm CLK] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict incr unit_domains [list $unit [clock_port $inst]]
  }
}
set labelled [dict size $unit_of]
puts "spares: [llength $cells] cells, $labelled of them in units"

# a unit's region is the set of bins in which it has more cell area than any other unit
set region [dict create]
dict for {key areas} $bin_area {
  set owner ""
  set most 0
  dict for {unit area} $areas {
    if {$area > $most} {
      set owner $unit
      set most $area
    }
  }
  dict lappend region $owner $key
}

# clusters shared out by cells, largest remainders first
set clusters [expr {round($spare_share * [llength $cells] / $cluster_size)}]
set shares {}
set given 0
dict for {unit count} $unit_cells {
  set exact [expr {double($clusters) * $count / $labelled}]
  set whole [expr {int($exact)}]
  lappend shares [list $unit $whole [expr {$exact - $whole}]]
  incr given $whole
}
set shares [lsort -real -decreasing -index 2 $shares]
for {set index 0} {$given < $clusters} {incr index} {
  lset shares $index 1 [expr {[lindex $shares $index 1] + 1}]
  incr given
}

# a square grid over the region, its pitch shrunk until it holds the unit's clusters
proc grid_points {keys bin count} {
  set xs {}
  set ys {}
  foreach key $keys {
    lappend xs [lindex $key 0]
    lappend ys [lindex $key 1]
  }
  set x0 [expr {[tcl::mathfunc::min {*}$xs] * $bin}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] * $bin}]
  set x1 [expr {([tcl::mathfunc::max {*}$xs] + 1) * $bin}]
  set y1 [expr {([tcl::mathfunc::max {*}$ys] + 1) * $bin}]
  set inside [dict create]
  foreach key $keys {
    dict set inside $key 1
  }
  set pitch [expr {2.0 * $bin * sqrt(double([llength $keys]) / $count)}]
  while {1} {
    set points {}
    set row 0
    for {set y [expr {$y0 + $pitch / 2}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
      set line {}
      for {set x [expr {$x0 + $pitch / 2}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
        if {[dict exists $inside [list [expr {int($x) / $bin}] [expr {int($y) / $bin}]]]} {
          lappend line [list [expr {round($x)}] [expr {round($y)}]]
        }
      }
      if {$row % 2} {
        set line [lreverse $line]
      }
      lappend points {*}$line
      incr row
    }
    if {[llength $points] >= $count || $pitch < $bin / 8.0} {
      break
    }
    set pitch [expr {$pitch * 0.97}]
  }
  set chosen {}
  for {set index 0} {$index < $count && $index < [llength $points]} {incr index} {
    lappend chosen [lindex $points [expr {int(($index + 0.5) * [llength $points] / $count)}]]
  }
  return $chosen
}

# first free name of a kind in a cluster, lettered a, b, c
proc spare_name {block prefix kind} {
  for {set index 0} {$index < 26} {incr index} {
    set name "${prefix}_${kind}_[format %c [expr {97 + $index}]]"
    if {[$block findInst $name] eq "NULL"} {
      return $name
    }
  }
  error "spares: more than 26 cells of $kind in $prefix"
}

# spare cells on the grid points, with their ties beside them
set rows [free_row_table $block]
set window [expr {100 * $dbu}]
set created [dict create]
set worst_ties 0
foreach share [lsort -index 0 $shares] {
  lassign $share unit count
  if {$count == 0} {
    continue
  }
  set domains {}
  foreach port {clk axi_aclk} {
    set flops 0
    if {[dict exists $unit_domains [list $unit $port]]} {
      set flops [dict get $unit_domains [list $unit $port]]
    }
    lappend domains [list $port $flops]
  }
  set port [lindex [lsort -integer -decreasing -index 1 $domains] 0 0]
  set clock_net [[$block findBTerm $port] getNet]
  set enable_net [[$block findBTerm scan_en] getNet]
  set mode_net [[$block findBTerm scan_mode] getNet]
  if {![dict exists $region $unit]} {
    error "spares: $unit owns no part of the placement"
  }
  set points [grid_points [dict get $region $unit] $bin $count]
  if {[llength $points] < $count} {
    error "spares: [llength $points] grid points for the $count clusters of $unit"
  }
  set name [string range $unit 2 end]
  puts "spares: $unit, [dict get $unit_cells $unit] cells, flops by clock port {[join $domains {, }]},\
    $count clusters on $port over [llength [dict get $region $unit]] bins"

  for {set cluster 0} {$cluster < $count} {incr cluster} {
    lassign [lindex $points $cluster] x y
    set prefix "spare_${name}_$cluster"
    set tied {0 {} 1 {}}
    set kept {}

    # The flop sits behind a gate of its own on the ungated root, open in
    # scan, so that it stays in its chain. The gate's enable is the flop's own
    # output: the flop loads its tied-low input at the first clock after
    # power-up or a scan test, and the gate stays shut from then on, so it
    # draws no clock in function. A tie in place of that loop would be read
    # as a clock stopped in scan too by sign-off's timer, which leaves the
    # next scan input in the chain untimed in every mode. An ECO that uses
    # the flop rewires the gate's enable.
    set gated_clock [odb::dbNet_create $block "${prefix}_gated_clock"]
    $gated_clock setSigType CLOCK
    set held [odb::dbNet_create $block "${prefix}_held"]
    foreach {master_name number levels} $cluster_cells {
      set master [$db findMaster $master_name]
      set kind [regsub {_[0-9]+$} [string range $master_name 7 end] {}]
      for {set copy 0} {$copy < $number} {incr copy} {
        set inst [odb::dbInst_create $block $master [spare_name $block $prefix $kind]]
        if {[place_near rows $inst $x $y $window] eq ""} {
          error "spares: no free site within 100 um of ([expr {$x / $dbu}], [expr {$y / $dbu}]) for [$inst getName]"
        }
        foreach {pin level} $levels {
          dict lappend tied $level [$inst findITerm $pin]
        }
        # the flop goes first, and the cluster gathers round it where the grid point is blocked
        if {$master_name eq $spare_gate} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SCE] connect $mode_net
          [$inst findITerm GCLK] connect $gated_clock
          [$inst findITerm GATE] connect $held
        } elseif {$master_name eq $spare_flop} {
          [$inst findITerm CLK] connect $gated_clock
          [$inst findITerm SCE] connect $enable_net
          [$inst findITerm Q] connect $held
          set box [$inst getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } else {
          lappend kept $inst
        }
        dict incr created $master_name
      }
    }

    # ties of at most eight loads
    foreach level {0 1} {
      set loads [dict get $tied $level]
      for {set first 0} {$first < [llength $loads]} {incr first $tie_loads} {
        set tie_name [spare_name $block $prefix [string range [dict get $tie_cells $level] 7 end]]
        set tie [odb::dbInst_create $block [$db findMaster [dict get $tie_cells $level]] $tie_name]
        if {[place_near rows $tie $x $y $window] eq ""} {
          error "spares: no free site within 100 um of ([expr {$x / $dbu}], [expr {$y / $dbu}]) for $tie_name"
        }
        lappend kept $tie
        set net [odb::dbNet_create $block "${tie_name}_net"]
        [$tie findITerm [dict get $tie_pins $level]] connect $net
        set group [lrange $loads $first [expr {$first + $tie_loads - 1}]]
        foreach iterm $group {
          $iterm connect $net
        }
        set worst_ties [expr {max($worst_ties, [llength $group])}]
        dict incr created [dict get $tie_cells $level]
      }
    }

    # the gates and ties are kept through repair; the flop and its clock gate
    # are left free for the tree builder and the scan_mode buffering
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
  }
}

set spares 0
dict for {master count} $created {
  puts "spares: $count $master"
  if {![string match sg13g2_tie* $master]} {
    incr spares $count
  }
}
puts "spares: $spares spare cells in $clusters clusters of $cluster_size, for [llength $cells] cells; at most $worst_ties loads a tie"
