# ==============================================================================
# handoff_lib.tcl  Liberty timing model of the final layout at one corner
# ==============================================================================

foreach name {WMP_ODB WMP_LIBS WMP_SPEF WMP_SDC WMP_CORNER WMP_LIB} {
    if {![info exists ::env($name)]} { puts "handoff_lib: $name is not set"; exit 1 }
}

# One corner a session. With several loaded, write_timing_model gives every
# view the slow corner's clock-to-output.
foreach lib $::env(WMP_LIBS) { read_liberty $lib }
read_db $::env(WMP_ODB)
read_spef $::env(WMP_SPEF)

set ::clock_tree_built 1
read_sdc $::env(WMP_SDC)

write_timing_model -library_name wmp_$::env(WMP_CORNER) -cell_name wmp $::env(WMP_LIB).new
file rename -force $::env(WMP_LIB).new $::env(WMP_LIB)
puts "handoff_lib: $::env(WMP_CORNER) written"
