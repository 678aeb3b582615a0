# scan_en is left free here, so that it gets a buffer tree and the shift
# paths get hold repair. sign-off holds it by case analysis in each mode.
set ::scan_en_free 1
source $::env(FLOW_DIR)/../constraints/func.sdc
