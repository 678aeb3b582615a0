# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the topmetal1 straps as the block's supply pins
# topmetal1 is dense because every turned macro takes its VDD! stubs from it
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
set srams [lsort -unique $srams]

# upright macros: metal5 across their vertical metal4 stripes
# the pitch puts two VDD straps over the 38.8 um VDD! stubs at the pin edge
define_pdn_grid -macro -name macro_upright -cells $srams -orient {R0 MX R180 MY}
add_pdn_stripe -grid macro_upright -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid macro_upright -layers {Metal4 Metal5}
add_pdn_connect -grid macro_upright -layers {Metal5 TopMetal1}

# turned macros: their metal4 stripes run along metal5, so the core's topmetal1
# straps reach them by via stacks where they cross
define_pdn_grid -macro -name macro_turned -cells $srams -orient {R90 R270 MXR90 MYR90}
add_pdn_connect -grid macro_turned -layers {Metal4 TopMetal1}
