# ==============================================================================
# global_place.tcl  Scan chains and supplies after global placement
# ==============================================================================

source $::env(WMP_ROOT)/flow/scan_stitch.tcl
source $::env(WMP_ROOT)/flow/supply.tcl
