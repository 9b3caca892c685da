# ==============================================================================
# handoff_check.tcl  Read-back of the hand-off LEF and Liberty views
# ==============================================================================

proc wmp_fail {text} {
    puts "handoff_check FAIL: $text"
    exit 1
}

foreach name {WMP_ODB WMP_HANDOFF WMP_CORNERS} {
    if {![info exists ::env($name)]} { wmp_fail "$name is not set" }
}
set handoff $::env(WMP_HANDOFF)
set lef     $handoff/lef/wmp.lef
foreach file [list $::env(WMP_ODB) $lef] {
    if {![file exists $file]} { wmp_fail "$file not found" }
}

# ------------------------------------------------------------------------------
# Ports of the final database
# ------------------------------------------------------------------------------

read_db $::env(WMP_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    } else {
        lappend signals [$bterm getName]
    }
}
set signals  [lsort $signals]
set supplies [lsort $supplies]
if {![llength $signals]} { wmp_fail "the database has no signal ports" }

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------

read_lef -library $lef
set master [[ord::get_db] findMaster wmp]
if {$master eq "NULL"} { wmp_fail "$lef holds no macro wmp" }

set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    wmp_fail [format "LEF size %.2f x %.2f um, die %.2f x %.2f um" $width $height \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
}
set lef_signals {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend lef_supplies [$mterm getName]
    } else {
        lappend lef_signals [$mterm getName]
    }
}
if {[lsort $lef_signals] ne $signals} { wmp_fail "LEF signal pins differ from the database's ports" }
if {[lsort $lef_supplies] ne $supplies} { wmp_fail "LEF supply pins {$lef_supplies}, database {$supplies}" }
puts [format "handoff_check: lef %.2f x %.2f um, %d signal pins, supplies %s" $width $height \
    [llength $lef_signals] [join $lef_supplies ,]]

# ------------------------------------------------------------------------------
# Liberty models, one a corner
# ------------------------------------------------------------------------------

# The corner's name gives the library's nominal temperature and voltage, so a
# model written with another corner's cells is caught.
foreach corner $::env(WMP_CORNERS) {
    set file $handoff/lib/wmp_$corner.lib
    if {![file exists $file]} { wmp_fail "$file not found" }
    if {![regexp {^[a-z]+_(n?)(\d+)C_(\d)v(\d+)$} $corner -> minus degrees volts hundredths]} {
        wmp_fail "corner $corner not understood"
    }
    set temperature [expr {($minus eq "n" ? -1 : 1) * [scan $degrees %d]}]
    set voltage "$volts.$hundredths"

    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {nom_temperature\s*:\s*([-\d.]+)} $text -> lib_temperature] ||
        ![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> lib_voltage]} {
        wmp_fail "$file has no nominal temperature or voltage"
    }
    if {$lib_temperature != $temperature || $lib_voltage != $voltage} {
        wmp_fail "$file is at $lib_temperature C and $lib_voltage V, not at $corner"
    }
    set arcs [regexp -all {timing_type\s*:\s*(rising_edge|setup_rising)\s*;} $text]
    if {$arcs == 0} { wmp_fail "$file has no clock-to-output or setup arc" }

    read_liberty $file
    set cell [get_lib_cells -quiet wmp_$corner/wmp]
    if {$cell eq ""} { wmp_fail "$file holds no cell wmp in library wmp_$corner" }
    set names [lmap pin [get_lib_pins wmp_$corner/wmp/*] { get_name $pin }]
    set buses {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} { dict set buses $bus 1 }
    }
    set bits {}
    foreach name $names {
        if {![dict exists $buses $name]} { lappend bits $name }
    }
    set bits [lsort $bits]
    # write_timing_model keeps the supplies as plain input pins.
    if {$bits ne [lsort [concat $signals $supplies]]} { wmp_fail "$file: the ports of wmp differ from the database's" }
    puts [format "handoff_check: lib %s, %d ports, %d clock-to-output and setup arcs, %s C, %s V" \
        $corner [llength $bits] $arcs $lib_temperature $lib_voltage]
}

puts "handoff_check PASS: lef and [llength $::env(WMP_CORNERS)] Liberty views read back"
