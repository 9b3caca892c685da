# ==============================================================================
# extract.tcl  Parasitics of the final layout for one corner
# ==============================================================================
#
# Environment: WMP_ODB (database), WMP_RULES (the kit's OpenRCX rules of the
# corner), WMP_SPEF (output).

foreach name {WMP_ODB WMP_RULES WMP_SPEF} {
    if {![info exists ::env($name)]} { puts "extract: $name is not set"; exit 1 }
}
read_db $::env(WMP_ODB)

# The technology LEF gives the cut layers no resistance. These are the
# platform's via resistances of the flow, in ohms.
foreach {layer ohms} {mcon 9.249 via 4.5 via2 3.369 via3 0.377 via4 0.0058} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(WMP_RULES)
write_spef $::env(WMP_SPEF).new
file rename -force $::env(WMP_SPEF).new $::env(WMP_SPEF)
