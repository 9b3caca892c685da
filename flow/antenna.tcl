# ==============================================================================
# antenna.tcl  Antenna repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# The routing layers and headroom of the global route, and the tie cells'
# padding (global_route.tcl reads padding.tcl)
source $::env(WMP_ROOT)/flow/global_route.tcl
source $::env(WMP_ROOT)/flow/antenna_rounds.tcl
source $::env(WMP_ROOT)/flow/tie_padding.tcl

# Fill leaves no site for a diode, so it comes out for the repair and goes
# back at the end.
remove_fillers

# Cells that the route stage's diode rounds left within a site of a tie cell
# move, and their nets are rerouted, before the placement check below.
set padded [wmp_repair_tie_padding $::env(REPORTS_DIR)/5_4_padding_drc.rpt]
puts "antenna: $padded cells moved off the tie cells' padding"

set rounds [wmp_antenna_rounds $::env(WMP_ANTENNA_ROUNDS) $::env(REPORTS_DIR)/5_4_antenna_drc.rpt]
puts "antenna: $rounds diode rounds on the routed database"

check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_antenna.odb
