foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(HANDOFF_SPEF)
