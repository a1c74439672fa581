# ----------------------------------------------------------------------------
# memory_map.tcl : macro shapes, orientations and places
# ----------------------------------------------------------------------------
#
# Usage: openroad -no_init -exit flow/memory_map.tcl
#
# Run from the repository root. MAP_ODB names another database.

set work_home [expr {[info exists ::env(WORK_HOME)] ? $::env(WORK_HOME) : "build/flow"}]
set odb       $work_home/results/ihp-sg13g2/htp/base/6_final.odb
if {[info exists ::env(MAP_ODB)] && $::env(MAP_ODB) ne ""} {
    set odb $::env(MAP_ODB)
}
if {![file exists $odb]} {
    puts "FAIL memory_map: $odb is missing"
    exit 1
}
read_db $odb

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [$inst getName] $inst]
    }
}
if {![llength $macros]} {
    puts "FAIL memory_map: no macro in $odb"
    exit 1
}

puts "Database  $odb"
puts "Places    lower-left corner after orientation, um from the core's south-west corner"
puts "Core      origin at x [format %.2f [expr {[$core xMin] / $dbu}]], y [format %.2f [expr {[$core yMin] / $dbu}]] of the die"
puts ""
puts [format "%-36s  %-32s  %-15s  %8s  %8s  %-6s  %-5s  %-6s" \
    Instance Master "Size (um)" x y Orient Pins Status]

foreach entry [lsort -index 0 $macros] {
    set inst   [lindex $entry 1]
    set master [$inst getMaster]
    set box    [$inst getBBox]

    # The edge that holds the signal pins, from their boxes as placed
    set pins_low  [$box yMax]
    set pins_high [$box yMin]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pins_low  [expr {min($pins_low, [$pin_box yMin])}]
        set pins_high [expr {max($pins_high, [$pin_box yMax])}]
    }
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$pins_high <= $middle} {
        set pin_edge south
    } elseif {$pins_low >= $middle} {
        set pin_edge north
    } else {
        set pin_edge both
    }

    puts [format "%-36s  %-32s  %6.2f x %6.2f  %8.2f  %8.2f  %-6s  %-5s  %-6s" \
        [lindex $entry 0] [$master getName] \
        [expr {[$master getWidth] / $dbu}] [expr {[$master getHeight] / $dbu}] \
        [expr {([$box xMin] - [$core xMin]) / $dbu}] [expr {([$box yMin] - [$core yMin]) / $dbu}] \
        [$inst getOrient] $pin_edge [$inst getPlacementStatus]]
}
