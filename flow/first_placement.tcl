# every pin is fixed in the floorplan, so the flow skips its placement
# without pins, and the spares and the chains take their places from this one
if {[all_pins_placed]} {
  global_placement -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

source $::env(FLOW_DIR)/spare_cells.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
