# ==============================================================================
# global_route_final.tcl  Repair on the final global route, then the pin check
# ==============================================================================

# The stage repairs slew, capacitance and timing right after the first global
# route. Each later step reroutes nets incrementally: the legalisation after
# each repair and the five passes of antenna repair (about 1,000 diodes in
# run7's base stage). Nets rerouted last in the congested logic take long
# detours, which the detailed router then follows: in run7's base revision
# 36 nets carried 103 slew and capacitance misses into the change stage, and
# their guides were as long as their routed wires (1.2 to 4.0 times their
# half-perimeter). Here the final global route is estimated again and
# repaired while every cell may still move, its changed nets are routed
# again, antennas are checked, and the guides are written anew.

proc wmp_grt_limits {label} {
    set file $::env(REPORTS_DIR)/5_1_grt_limits_$label.rpt
    report_check_types -max_slew -max_capacitance -violators -digits 3 > $file
    set stream [open $file]
    set count [llength [regexp -all -inline {\(VIOLATED\)} [read $stream]]]
    close $stream
    puts "global_route_final: $label, $count slew and capacitance pins over the limit (5_1_grt_limits_$label.rpt)"
    puts "global_route_final: $label, setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
        hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
    return $count
}

proc wmp_grt_final_repair {} {
    estimate_parasitics -global_routing
    wmp_grt_limits final_route

    for {set pass 1} {$pass <= $::env(WMP_GRT_FINAL_PASSES)} {incr pass} {
        # The stock stage's order: repair, then legalisation between the
        # marks of an incremental route.
        repair_design_helper
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental \
            -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_design_$pass.rpt
        estimate_parasitics -global_routing
        repair_timing_helper
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental \
            -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_timing_$pass.rpt

        # The changed nets may cross the antenna rule again.
        if {[check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final_$pass.log] > 0} {
            repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
            check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final_$pass.log
        }
        check_placement -verbose

        estimate_parasitics -global_routing
        if {[wmp_grt_limits final_repair_$pass] == 0} break
    }
    write_guides $::env(RESULTS_DIR)/route.guide
}

wmp_grt_final_repair

source $::env(WMP_ROOT)/flow/macro_pins_check.tcl
