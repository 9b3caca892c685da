# ==============================================================================
# supply_final.tcl  Supply pins of do-not-touch cells, ahead of finishing
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# global_connect passes over do-not-touch instances. The clock taps of the
# port balance (port_balance.tcl, port_tap_*) are marked do-not-touch before
# its global_connect, so in run4 they reached the final database with their
# four supply pins on no net, and the sign-off's grid check failed (Closure
# of Both Revisions, Round 4, section 4). Such cells are released for one
# global_connect here and marked again; supply.tcl then fails the stage if
# any supply pin is still open.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend held $inst
            break
        }
    }
}
foreach inst $held {
    $inst setDoNotTouch 0
    puts "supply_final: [$inst getName] ([[$inst getMaster] getName]) has open supply pins"
}
source $::env(WMP_ROOT)/flow/supply.tcl
foreach inst $held {
    $inst setDoNotTouch 1
}
puts "supply_final: [llength $held] do-not-touch cells connected to the supplies"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
