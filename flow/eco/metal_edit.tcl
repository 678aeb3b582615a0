foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_BASE_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set register $::env(ECO_REGISTER)
set reset_value $::env(ECO_RESET_VALUE)
set width $::env(ECO_REGISTER_WIDTH)
set spare_masters $::env(ECO_SPARE_MASTERS)
set tie_masters $::env(ECO_TIE_MASTERS)
set scan_pins $::env(ECO_SCAN_PINS)

proc fail {message} {
  puts "eco: error: $message"
  exit 1
}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# flops of the bits that reset to 1
set flops {}
for {set bit 0} {$bit < $width} {incr bit} {
  if {!(($reset_value >> $bit) & 1)} {
    continue
  }
  set net [$block findNet [escaped "$register\[$bit\]"]]
  if {$net eq "NULL"} {
    fail "no net $register\[$bit\]"
  }
  set q [driver_of $net]
  if {$q eq "NULL"} {
    fail "net $register\[$bit\] has no driver"
  }
  set flop [$q getInst]
  foreach pin {D SCD SCE CLK RESET_B} {
    if {[$flop findITerm $pin] eq "NULL"} {
      fail "[$flop getName] has no pin $pin"
    }
  }
  if {[[$q getMTerm] getName] ne "Q"} {
    fail "$register\[$bit\] is driven by [[$q getMTerm] getName] of [$flop getName]"
  }
  lappend flops [list $bit $flop $net]
}
if {[llength $flops] == 0} {
  fail "reset value $reset_value sets no bit"
}

# free spares: inverting gates whose inputs all hang on tie cells and whose
# output is open
set spares {}
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_SPARE_PATTERN) [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master ni $spare_masters} {
    continue
  }
  set output [output_iterm $inst]
  if {[$output getNet] ne "NULL"} {
    continue
  }
  set tied 1
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_of $net]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} {
      set tied 0
    }
  }
  if {$tied} {
    lappend spares $inst
  }
}
puts "eco: [llength $spares] free inverting spares"

# One spare on each flop's output and one on its D. The output gate drives the
# register's long net, so it is the strongest kind free within reach, in the
# order given, and the D gate is the nearest free inverting gate of any kind.
proc nearest {target masters reach} {
  global spares used
  set best NULL
  set best_distance 0
  foreach spare $spares {
    if {[lsearch -exact $used $spare] >= 0} {
      continue
    }
    set master [[$spare getMaster] getName]
    if {[llength $masters] && $master ni $masters} {
      continue
    }
    set d [distance $target [pin_xy [output_iterm $spare]]]
    if {$reach > 0 && $d > $reach} {
      continue
    }
    if {$best eq "NULL" || $d < $best_distance || ($d == $best_distance && [$spare getName] < [$best getName])} {
      set best $spare
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

set used {}
set chosen [dict create]
set reach [expr {int($::env(ECO_OUTPUT_REACH) * [$block getDbUnitsPerMicron])}]
foreach role {q d} {
  foreach entry $flops {
    lassign $entry bit flop qnet
    if {$role eq "q" && [$flop findITerm Q_N] ne "NULL"} {
      dict set chosen $bit,qn [list NULL 0]
      continue
    }
    set best NULL
    if {$role eq "q"} {
      set target [pin_xy [$flop findITerm Q]]
      foreach master $::env(ECO_OUTPUT_MASTERS) {
        lassign [nearest $target [list $master] $reach] best best_distance
        if {$best ne "NULL"} {
          break
        }
      }
    } else {
      set target [pin_xy [$flop findITerm D]]
    }
    if {$best eq "NULL"} {
      lassign [nearest $target {} 0] best best_distance
    }
    if {$best eq "NULL"} {
      fail "no free spare for the $role side of [$flop getName]"
    }
    lappend used $best
    dict set chosen $bit,$role [list $best $best_distance]
  }
}
set edits {}
foreach entry $flops {
  lassign $entry bit flop qnet
  set has_qn [expr {[$flop findITerm Q_N] ne "NULL"}]
  foreach role [expr {$has_qn ? {d qn} : {d q}}] {
    lassign [dict get $chosen $bit,$role] spare spare_distance
    lappend edits [list $bit $flop $qnet $role $spare $spare_distance $has_qn]
  }
}

# pins and wires of every net before the edit
set changed [dict create]
proc note_net {net} {
  global changed
  if {$net eq "NULL" || [dict exists $changed [$net getName]]} {
    return
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins $iterm
  }
  dict set changed [$net getName] [list $net $pins]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# the edit list, written from the base before anything changes
set list_file [open $::env(ECO_EDIT_LIST) w]
puts $list_file "bit,flop,flop_cell,side,spare,spare_cell,cluster,distance_um,spare_inputs,tie_nets,register_net,leave,join,q_n_swapped"
set dbu [$block getDbUnitsPerMicron]
foreach edit $edits {
  lassign $edit bit flop qnet role spare spare_distance has_qn
  if {$spare eq "NULL"} {
    set spare_fields {- - - - - -}
    set inputs {}
  } else {
    set inputs [input_iterms $spare]
    set spare_fields [list [$spare getName] [[$spare getMaster] getName] [regsub {_[a-z0-9]+_[a-z]$} [$spare getName] {}] \
      [format %.1f [expr {double($spare_distance) / $dbu}]] [join [lmap iterm $inputs {[$iterm getMTerm] getName}] " "] \
      [join [lsort -unique [lmap iterm $inputs {[$iterm getNet] getName}]] " "]]
  }
  set q [$flop findITerm Q]
  set functional {}
  set scan {}
  foreach iterm [$qnet getITerms] {
    if {$iterm eq $q} {
      continue
    }
    if {[[$iterm getMTerm] getName] in $scan_pins} {
      lappend scan [pin_name $iterm]
    } else {
      lappend functional [pin_name $iterm]
    }
  }
  set spare_in [lmap iterm $inputs {pin_name $iterm}]
  set spare_out [expr {$spare eq "NULL" ? {} : [pin_name [output_iterm $spare]]}]
  switch $role {
    d {
      set net [[$flop findITerm D] getNet]
      set leave [list "[$net getName]: [pin_name [$flop findITerm D]]"]
      set join [list "[$net getName]: [join $spare_in " "]" "[escaped ${register}_next_n\[$bit\]]: $spare_out [pin_name [$flop findITerm D]]"]
    }
    q {
      set leave [list "[$qnet getName]: [pin_name $q] [join $scan " "]"]
      set join [list "[escaped ${register}_n\[$bit\]]: [pin_name $q] [join $scan " "] [join $spare_in " "]" "[$qnet getName]: $spare_out"]
    }
    qn {
      set leave [list "[$qnet getName]: [pin_name $q] [join $scan " "]"]
      set join [list "[$qnet getName]: [pin_name [$flop findITerm Q_N]]" "Q_N's net: [pin_name $q] [join $scan " "]"]
    }
  }
  puts $list_file [join [list $bit [$flop getName] [[$flop getMaster] getName] $role {*}$spare_fields [$qnet getName] \
    "\"[join $leave {; }]\"" "\"[join $join {; }]\"" [expr {$has_qn ? "yes" : "no"}]] ,]
}
close $list_file
if {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)} {
  puts "eco: edit list written, nothing edited"
  exit 0
}

# the edit
foreach edit $edits {
  lassign $edit bit flop qnet role spare spare_distance has_qn
  set inputs [expr {$spare eq "NULL" ? {} : [input_iterms $spare]}]
  foreach iterm $inputs {
    note_net [$iterm getNet]
  }
  if {$spare ne "NULL"} {
    set spare_output [output_iterm $spare]
  }

  if {$role eq "d"} {
    # the inverted next state: the D net now drives the spare, and the spare drives D
    set d [$flop findITerm D]
    set from [$d getNet]
    note_net $from
    foreach iterm $inputs {
      $iterm disconnect
      $iterm connect $from
    }
    $d disconnect
    set to [odb::dbNet_create $block [escaped "${register}_next_n\[$bit\]"]]
    $to setSigType SIGNAL
    note_net $to
    $spare_output connect $to
    $d connect $to
  } elseif {$role eq "qn"} {
    # Q_N takes the functional loads and the register's net, and Q takes the
    # scan path and whatever Q_N drove
    set q [$flop findITerm Q]
    set qn [$flop findITerm Q_N]
    set from [$qn getNet]
    note_net $qnet
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block [escaped "${register}_n\[$bit\]"]]
      $from setSigType SIGNAL
    }
    note_net $from
    $qn disconnect
    $q disconnect
    foreach iterm [$qnet getITerms] {
      if {[[$iterm getMTerm] getName] in $scan_pins} {
        $iterm disconnect
        $iterm connect $from
      }
    }
    $q connect $from
    $qn connect $qnet
    set to $qnet
  } else {
    # the stored bit is inverted: Q keeps the scan path and feeds the spare,
    # whose output takes every functional load and the register's net
    set q [$flop findITerm Q]
    note_net $qnet
    set from [odb::dbNet_create $block [escaped "${register}_n\[$bit\]"]]
    $from setSigType SIGNAL
    note_net $from
    set loads {}
    foreach iterm [$qnet getITerms] {
      if {$iterm eq $q} {
        continue
      }
      if {[[$iterm getMTerm] getName] in $scan_pins} {
        $iterm disconnect
        $iterm connect $from
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      fail "[$qnet getName] has no functional load"
    }
    if {[llength [$qnet getBTerms]] > 0} {
      fail "[$qnet getName] drives a port"
    }
    $q disconnect
    $q connect $from
    foreach iterm $inputs {
      $iterm disconnect
      $iterm connect $from
    }
    $spare_output connect $qnet
    set to $qnet
  }
}

# wires of the changed nets
# Each keeps the part of its wire that joins the pins it had and still has, so
# that a long net keeps its upper layers; a net left with one such pin loses
# its wire.
proc iterm_boxes {iterm} {
  set result {}
  set transform [[$iterm getInst] getTransform]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set rect [$box getBox]
      $transform apply $rect
      lappend result [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $result
}

proc wire_shapes {wire} {
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set result {}
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        fail "a wire holds a generated via, which this edit does not copy"
      }
      lassign [$shape getViaXY] x y
      set boxes {}
      foreach b [$via getBoxes] {
        lappend boxes [list [[$b getTechLayer] getName] [expr {[$b xMin] + $x}] [expr {[$b yMin] + $y}] \
          [expr {[$b xMax] + $x}] [expr {[$b yMax] + $y}]]
      }
      lappend result [list via [$via getName] $x $y $boxes]
    } else {
      set layer [[$shape getTechLayer] getName]
      set box [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      lappend result [list wire $layer 0 0 [list $box]]
    }
  }
  return $result
}

proc touch {boxes others} {
  foreach a $boxes {
    lassign $a la axl ayl axh ayh
    foreach b $others {
      lassign $b lb bxl byl bxh byh
      if {$la eq $lb && $axl <= $bxh && $bxl <= $axh && $ayl <= $byh && $byl <= $ayh} {
        return 1
      }
    }
  }
  return 0
}

# the shapes that still join every kept pin: each shape, farthest from the
# pins first, goes when the pins stay joined without it
proc joined {count neighbours pin_touch alive} {
  set pins [llength $pin_touch]
  set seen [dict create]
  set queue {}
  foreach i [lindex $pin_touch 0] {
    if {[dict get $alive $i]} {
      dict set seen $i 1
      lappend queue $i
    }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    foreach j [dict get $neighbours [lindex $queue $next]] {
      if {[dict get $alive $j] && ![dict exists $seen $j]} {
        dict set seen $j 1
        lappend queue $j
      }
    }
  }
  foreach touching [lrange $pin_touch 1 end] {
    set reached 0
    foreach i $touching {
      if {[dict exists $seen $i]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# wire on the held layers stays, joined or not, since its masks must not change
proc on_held_layers {shape} {
  foreach box [lindex $shape 4] {
    if {[lindex $box 0] in $::env(ECO_HELD_LAYERS)} {
      return 1
    }
  }
  return 0
}

proc kept_shapes {shapes pins} {
  set count [llength $shapes]
  set neighbours [dict create]
  set alive [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict set neighbours $i {}
    dict set alive $i 1
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[touch [lindex $shapes $i 4] [lindex $shapes $j 4]]} {
        dict lappend neighbours $i $j
        dict lappend neighbours $j $i
      }
    }
  }
  # shapes that touch each pin
  set pin_touch {}
  foreach boxes $pins {
    set touching {}
    for {set i 0} {$i < $count} {incr i} {
      if {[touch [lindex $shapes $i 4] $boxes]} {
        lappend touching $i
      }
    }
    lappend pin_touch $touching
  }
  # wire on the held layers stays joined to the kept pins too
  for {set i 0} {$i < $count} {incr i} {
    if {[on_held_layers [lindex $shapes $i]]} {
      lappend pin_touch [list $i]
    }
  }
  if {![joined $count $neighbours $pin_touch $alive]} {
    return -code error "the wire does not join its kept pins"
  }
  # hops from the nearest pin
  set hops [dict create]
  set queue {}
  foreach touching $pin_touch {
    foreach i $touching {
      if {![dict exists $hops $i]} {
        dict set hops $i 0
        lappend queue $i
      }
    }
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set i [lindex $queue $next]
    foreach j [dict get $neighbours $i] {
      if {![dict exists $hops $j]} {
        dict set hops $j [expr {[dict get $hops $i] + 1}]
        lappend queue $j
      }
    }
  }
  set order {}
  for {set i 0} {$i < $count} {incr i} {
    lappend order [list $i [expr {[dict exists $hops $i] ? [dict get $hops $i] : 1000000}]]
  }
  foreach entry [lsort -integer -decreasing -index 1 $order] {
    set i [lindex $entry 0]
    if {[on_held_layers [lindex $shapes $i]]} {
      continue
    }
    dict set alive $i 0
    if {![joined $count $neighbours $pin_touch $alive]} {
      dict set alive $i 1
    }
  }
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    if {[dict get $alive $i]} {
      lappend result [lindex $shapes $i]
    }
  }
  return $result
}

proc encode_wire {net shapes} {
  global tech
  set old [$net getWire]
  if {$old ne "NULL"} {
    odb::dbWire_destroy $old
  }
  if {[llength $shapes] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach shape $shapes {
    lassign $shape kind name x y boxes
    if {$kind eq "via"} {
      set via [$tech findVia $name]
      $encoder newPath [$via getBottomLayer] ROUTED
      $encoder addPoint $x $y
      $encoder addTechVia $via
      continue
    }
    lassign [lindex $boxes 0] layer_name xl yl xh yh
    set layer [$tech findLayer $layer_name]
    set w [$layer getWidth]
    set dx [expr {$xh - $xl}]
    set dy [expr {$yh - $yl}]
    $encoder newPath $layer ROUTED
    if {$dy == $w && $dx > $w} {
      set yc [expr {($yl + $yh) / 2}]
      $encoder addPoint [expr {$xl + $w / 2}] $yc
      $encoder addPoint [expr {$xh - $w / 2}] $yc
    } elseif {$dx == $w && $dy > $w} {
      set xc [expr {($xl + $xh) / 2}]
      $encoder addPoint $xc [expr {$yl + $w / 2}]
      $encoder addPoint $xc [expr {$yh - $w / 2}]
    } else {
      set xc [expr {($xl + $xh) / 2}]
      set yc [expr {($yl + $yh) / 2}]
      $encoder addPoint $xc $yc
      $encoder addRect [expr {$xl - $xc}] [expr {$yl - $yc}] [expr {$xh - $xc}] [expr {$yh - $yc}]
    }
  }
  $encoder end
}

set report [open $::env(ECO_NET_REPORT) w]
puts $report "net,pins_before,pins_after,shapes_before,shapes_kept,kept_held_layers"
set held_layers $::env(ECO_HELD_LAYERS)
set held_shapes {}
dict for {net_name entry} $changed {
  lassign $entry net before
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  set kept_pins {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $before $iterm] >= 0} {
      lappend kept_pins $iterm
    }
  }
  if {[llength $kept_pins] <= 1} {
    set kept {}
  } else {
    set pins {}
    foreach iterm $kept_pins {
      lappend pins [iterm_boxes $iterm]
    }
    if {[catch {kept_shapes $shapes $pins} kept]} {
      fail "[$net getName]: $kept"
    }
  }
  # a net whose kept wire stays below the held layers is routed anew
  set upper 0
  foreach shape $kept {
    foreach box [lindex $shape 4] {
      if {[lindex $box 0] in $held_layers} {
        lappend held_shapes $box
        set upper 1
      }
    }
  }
  if {!$upper} {
    set kept {}
  }
  encode_wire $net $kept
  puts $report [join [list $net_name [llength $before] [llength [$net getITerms]] [llength $shapes] [llength $kept] \
    [expr {$upper ? "yes" : "no"}]] ,]
}
close $report

# every other net is held: its wire becomes special wiring, which the router
# neither moves nor reroutes
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      lassign $shape kind name x y boxes
      if {$kind eq "via"} {
        odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
      } else {
        lassign [lindex $boxes 0] layer_name xl yl xh yh
        odb::dbSBox_create $swire [$tech findLayer $layer_name] $xl $yl $xh $yh NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco: [dict size $changed] changed nets, $held held"

# The router keeps a changed net's wire on the held layers only if the
# top routing layer lies above it, so those layers are blocked around the
# edit but for the kept wire and a margin, where only its own net can go.
set margin [expr {int($::env(ECO_HOLE_MARGIN) * $dbu)}]
set region_margin [expr {int($::env(ECO_REGION_MARGIN) * $dbu)}]
set xl 1e12
set yl 1e12
set xh -1e12
set yh -1e12
dict for {net_name entry} $changed {
  foreach iterm [[lindex $entry 0] getITerms] {
    set box [$iterm getBBox]
    set xl [expr {min($xl, [$box xMin])}]
    set yl [expr {min($yl, [$box yMin])}]
    set xh [expr {max($xh, [$box xMax])}]
    set yh [expr {max($yh, [$box yMax])}]
  }
}
foreach box $held_shapes {
  lassign $box layer bxl byl bxh byh
  set xl [expr {min($xl, $bxl)}]
  set yl [expr {min($yl, $byl)}]
  set xh [expr {max($xh, $bxh)}]
  set yh [expr {max($yh, $byh)}]
}
set die [$block getDieArea]
set region [list [expr {max([$die xMin], int($xl) - $region_margin)}] [expr {max([$die yMin], int($yl) - $region_margin)}] \
  [expr {min([$die xMax], int($xh) + $region_margin)}] [expr {min([$die yMax], int($yh) + $region_margin)}]]
set blocked 0
foreach layer_name $::env(ECO_BLOCKED_LAYERS) {
  set holes {}
  foreach box $held_shapes {
    lassign $box layer bxl byl bxh byh
    if {$layer eq $layer_name} {
      lappend holes [list [expr {$bxl - $margin}] [expr {$byl - $margin}] [expr {$bxh + $margin}] [expr {$byh + $margin}]]
    }
  }
  lassign $region rxl ryl rxh ryh
  set xs [list $rxl $rxh]
  set ys [list $ryl $ryh]
  foreach hole $holes {
    lassign $hole hxl hyl hxh hyh
    lappend xs [expr {max($rxl, min($rxh, $hxl))}] [expr {max($rxl, min($rxh, $hxh))}]
    lappend ys [expr {max($ryl, min($ryh, $hyl))}] [expr {max($ryl, min($ryh, $hyh))}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set layer [$tech findLayer $layer_name]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cxl [lindex $xs $i]
    set cxh [lindex $xs [expr {$i + 1}]]
    set start -1
    for {set j 0} {$j <= [llength $ys] - 1} {incr j} {
      set free 0
      if {$j < [llength $ys] - 1} {
        set cyl [lindex $ys $j]
        set cyh [lindex $ys [expr {$j + 1}]]
        set free 1
        foreach hole $holes {
          lassign $hole hxl hyl hxh hyh
          if {$cxl < $hxh && $hxl < $cxh && $cyl < $hyh && $hyl < $cyh} {
            set free 0
            break
          }
        }
      }
      if {$free && $start < 0} {
        set start $j
      } elseif {!$free && $start >= 0} {
        odb::dbObstruction_create $block $layer $cxl [lindex $ys $start] $cxh [lindex $ys $j]
        incr blocked
        set start -1
      }
    }
  }
}
puts "eco: [llength $held_shapes] kept shapes on held layers, $blocked blockages"

# route the changed nets on the edit's layers
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -no_timing -output_drc $::env(ECO_ROUTE_DRC) -verbose 1

# the held nets' special wiring served the route alone
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]]} {
    foreach swire [$net getSWires] {
      if {[$net getSigType] ni {POWER GROUND}} {
        odb::dbSWire_destroy $swire
      }
    }
  }
}
# length of each changed net's wire after the route
set routes [open $::env(ECO_ROUTE_REPORT) w]
puts $routes "net,pins,length_um,vias"
dict for {net_name entry} $changed {
  set net [lindex $entry 0]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "$net_name has no wire after the route"
  }
  set vias 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      incr vias
    }
  }
  puts $routes [join [list $net_name [llength [$net getITerms]] [format %.1f [expr {double([$wire getLength]) / $dbu}]] $vias] ,]
}
close $routes

# The blockages overlap held wiring, which the router reports but cannot
# touch; a violation of a changed net's own wire fails the edit.
set drc [open $::env(ECO_ROUTE_DRC)]
set own 0
set others 0
while {[gets $drc line] >= 0} {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set mine 0
  foreach source [split [string trim $sources]] {
    if {[regexp {^net:(.*)$} $source -> name] && [dict exists $changed $name]} {
      set mine 1
    }
  }
  if {$mine} {
    incr own
    puts "eco: violation of a changed net: $sources"
  } else {
    incr others
  }
}
close $drc
puts "eco: $own violations of changed nets, $others between held wiring and the edit's blockages"
if {$own > 0} {
  fail "the route of the changed nets is not clean"
}

write_def $::env(ECO_ROUTED_DEF)
