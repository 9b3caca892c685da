# ==============================================================================
# antenna.tcl  Antenna repair after global routing
# ==============================================================================

# The SRAMs' input pins carry the gate area that the run-time LEF adds. A
# margin of 30% leaves room for the detailed router's longer wires.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
