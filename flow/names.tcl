# ==============================================================================
# names.tcl  Net names that a Verilog netlist can hold
# ==============================================================================

# In a Verilog module a wire and an instance cannot share a name, so a net
# named after an instance (the clock root's buffer and its output net are
# both clk_core_root) stops any tool that reads the final netlist. Such a net
# is renamed with a '_net' suffix; wires and pins are untouched.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
        append new _
    }
    $net rename $new
    puts "names: net $name renamed $new"
    incr renamed
}
puts "names: $renamed nets renamed"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
