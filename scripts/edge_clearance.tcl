# ----------------------------------------------------------------------------
# edge_clearance.tcl : signal wires nearest each die edge
# ----------------------------------------------------------------------------
#
# Usage: ODB=6_final.odb openroad -no_init -threads 3 -exit scripts/edge_clearance.tcl

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
    puts "FAIL no database: set ODB to a routed .odb file"
    exit 1
}
if {[catch {read_db $::env(ODB)} message]} {
    puts "FAIL $::env(ODB) does not read: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges {south east west north}
foreach edge $edges {
    set least($edge) {}
}

proc keep {net layer x0 y0 x1 y1} {
    global die least nearest
    set distance(south) [expr {$y0 - [$die yMin]}]
    set distance(east)  [expr {[$die xMax] - $x1}]
    set distance(west)  [expr {$x0 - [$die xMin]}]
    set distance(north) [expr {[$die yMax] - $y1}]
    foreach edge [array names distance] {
        if {$least($edge) eq {} || $distance($edge) < $least($edge)} {
            set least($edge) $distance($edge)
            set nearest($edge) [list $layer [$net getName]]
        }
    }
}

# Wires and via enclosures
# Nets with a port are left out, because their wires run out to the pins.
set layers {Metal2 Metal3 Metal4 Metal5}
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 || $wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isVia]} {
                set layer [[$shape getTechLayer] getName]
                if {$layer in $layers} {
                    keep $net $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$path_shape cget -point]
            foreach box [$via getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer in $layers} {
                    keep $net $layer \
                        [expr {[$origin x] + [$box xMin]}] [expr {[$origin y] + [$box yMin]}] \
                        [expr {[$origin x] + [$box xMax]}] [expr {[$origin y] + [$box yMax]}]
                }
            }
        }
    }
}

# Report
foreach edge $edges {
    if {$least($edge) eq {}} {
        puts "FAIL no signal wire on [join $layers {, }] in $::env(ODB)"
        exit 1
    }
}
puts [format "%-6s %10s  %-7s %s" edge "um" layer net]
foreach edge $edges {
    lassign $nearest($edge) layer net
    puts [format "%-6s %10.3f  %-7s %s" $edge [expr {double($least($edge)) / $dbu}] $layer $net]
}
