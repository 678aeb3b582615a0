# scan twins of the kit's flops
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# each flop is rebuilt under its own name, because the twin has more pins
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops replaced by their scan twins"

set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "scan: flops without a scan twin: [lrange $plain 0 9]"
}

# Synthesis ties the test enable of the clock gates it infers low. Every gate
# must open in scan, so each test enable goes to scan_mode, as the RTL's own
# gates have it.
set mode_net [[$block findBTerm scan_mode] getNet]
set rewired 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  if {[$test_enable getNet] ne $mode_net} {
    $test_enable disconnect
    $test_enable connect $mode_net
    incr rewired
  }
}
puts "scan: test enable of $rewired clock gates moved to scan_mode"
