# ==============================================================================
# floorplan.tcl  Scan replacement of every flop
# ==============================================================================

set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# A destroyed flop's pins leave the exceptions that name them, and an exception
# left with no endpoint would cover every path from its clock. The clocks'
# exceptions are removed first and the SDC is read again at the end.
foreach clock [all_clocks] {
    unset_path_exceptions -from $clock
    unset_path_exceptions -hold -from $clock
}

# Each flop becomes its scan twin of the same drive, with the enable on
# scan_en. The chain inputs stay open until the chains are stitched by
# location after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {__(e?)df} [$master getName] {__s\1df} twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan: [$inst getName] has no scan twin for [$master getName]"
    }

    set name  [$inst getName]
    set pins  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

read_sdc $::env(WMP_SDC)
