# ==============================================================================
# global_route_check.tcl  Global route of a placed database, overflow report
# ==============================================================================
#
# openroad -exit -threads N scripts/global_route_check.tcl with env
# WMP_ODB (placed database), WMP_OUT (folder).

read_db $::env(WMP_ODB)
source [file join [file dirname [info script]] .. flow fastroute.tcl]

set out $::env(WMP_OUT)
file mkdir $out

# Overflow must be zero without help, so congestion is allowed only to get the report.
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

write_def $out/global_route.def
