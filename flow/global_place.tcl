# ==============================================================================
# global_place.tcl  SRAM pins, scan chains and supplies after placement
# ==============================================================================

source $::env(WMP_ROOT)/flow/macro_pins.tcl
source $::env(WMP_ROOT)/flow/scan_stitch.tcl
source $::env(WMP_ROOT)/flow/supply.tcl
