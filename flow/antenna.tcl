# ==============================================================================
# antenna.tcl  Antenna repair on the routed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(WMP_ROOT)/flow/padding.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_antenna_drc.rpt -verbose 1]

# Fill leaves no site for a diode, so it comes out for the repair and goes
# back at the end.
remove_fillers

# A diode put against a flop's RESET_B left that pin without an access point
# (DRT-1231) and stopped the router, so diodes keep a site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__diode_2 -left 1 -right 1

set round 0
while {[check_antennas] && $round < 3} {
    incr round
    puts "antenna: round $round"
    repair_antennas -iterations 1
    detailed_route {*}$route_args
}

check_antennas -report_file $::env(REPORTS_DIR)/5_4_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_antenna.odb
