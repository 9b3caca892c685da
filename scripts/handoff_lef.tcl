# ==============================================================================
# handoff_lef.tcl  Abstract LEF of the final layout
# ==============================================================================

foreach name {WMP_ODB WMP_LEF} {
    if {![info exists ::env($name)]} { puts "handoff_lef: $name is not set"; exit 1 }
}

read_db $::env(WMP_ODB)

# Every layer that the block uses is blocked over its whole extent, so the top
# routes nothing across the block and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $::env(WMP_LEF).new
file rename -force $::env(WMP_LEF).new $::env(WMP_LEF)
