read_db $::env(LAYOUT_ODB)

# the notch obstructions only keep the router out of the notch, and on
# TopMetal2 they would bar the chip's own straps, so the abstract leaves them out
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
