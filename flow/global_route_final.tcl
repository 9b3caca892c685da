# ==============================================================================
# global_route_final.tcl  Repair on a new global route, then the pin check
# ==============================================================================

# The stage repairs slew, capacitance and timing right after the first global
# route. Each later step reroutes only the nets that it changed, incrementally:
# the legalisation after each repair and the five passes of antenna repair
# (about 1,000 diodes in run7's base stage). Nets rerouted so in the congested
# logic take long detours, which the detailed router then follows: in run7's
# base revision 36 nets carried 103 slew and capacitance misses into the
# change stage, and their guides were as long as their routed wires (1.2 to
# 4.0 times their half-perimeter). On the stage's final route (try11) 73 pins
# were over the limit, against none left by the first repair with its margin.
#
# Repairing that final route again and rerouting incrementally only moved the
# detours: 23 pins after one such pass and 30 after a second, with setup at
# -0.309 ns (try11). So each pass here routes the whole block again, which
# shares the congested tracks among all nets, and then repeats the stock
# stage's sequence on that route: design repair, timing repair, antenna
# repair, each followed by an incremental route of what it changed. The
# guides are written anew at the end.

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

proc wmp_grt_incremental {label} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_$label.rpt
}

proc wmp_grt_final_repair {} {
    estimate_parasitics -global_routing
    wmp_grt_limits final_route

    for {set pass 1} {$pass <= $::env(WMP_GRT_FINAL_PASSES)} {incr pass} {
        global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_reroute_$pass.rpt \
            {*}$::env(GLOBAL_ROUTE_ARGS)
        estimate_parasitics -global_routing
        wmp_grt_limits reroute_$pass

        repair_design_helper
        wmp_grt_incremental final_design_$pass
        estimate_parasitics -global_routing
        repair_timing_helper
        wmp_grt_incremental final_timing_$pass

        # The new route and the changed nets may cross the antenna rule.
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
