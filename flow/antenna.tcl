# ==============================================================================
# antenna.tcl  Antenna repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(WMP_ROOT)/flow/padding.tcl
source $::env(WMP_ROOT)/flow/antenna_rounds.tcl

# Fill leaves no site for a diode, so it comes out for the repair and goes
# back at the end.
remove_fillers

set rounds [wmp_antenna_rounds $::env(WMP_ANTENNA_ROUNDS) $::env(REPORTS_DIR)/5_4_antenna_drc.rpt]
puts "antenna: $rounds diode rounds on the routed database"

check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_antenna.odb
