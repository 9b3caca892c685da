# ==============================================================================
# supply.tcl  Supply connections of cells added in placement
# ==============================================================================

# Port and repair buffers arrive with open supply pins.
global_connect

set open {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    error "supply: [llength $open] supply pins are open, such as [lrange $open 0 2]"
}
