# ----------------------------------------------------------------------------
# clock_cells.tcl : the clock tree's cells in one database
# ----------------------------------------------------------------------------
#
# Usage: CELLS_ODB=file openroad -no_init -exit scripts/clock_cells.tcl
#
# Walks each clock from its port (clk, ring_clk) through buffers, inverters,
# delay cells and clock gates down to the clock pins, and counts the tree's
# cells: buffers, inverters and delay cells, pads included, clock gates
# counted apart (HTP specification section 8.1). Pads are the cells whose
# names, below their module's path, begin with htp_clkpad
# (flow/clock_tree.tcl). Antenna diodes on
# clock nets are counted apart. Prints one line a clock and one for both,
# cells, area in um2, pads and gates. Fails on a missing database, a missing
# clock port or a clock that reaches no clock pin.

proc fail {text} {
    puts "FAIL clock_cells: $text"
    exit 1
}

if {![info exists ::env(CELLS_ODB)] || ![file exists $::env(CELLS_ODB)]} {
    fail "CELLS_ODB is not set or names no file"
}
read_db $::env(CELLS_ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc kind {inst} {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
        return diode
    }
    if {[string match sg13g2_*lgcp_* $name]} {
        return gate
    }
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name] ||
        [string match sg13g2_dlygate* $name]} {
        return buffer
    }
    return sink
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

set totals [dict create cells 0 area 0.0 pads 0 gates 0 diodes 0 sinks 0]
foreach clock {clk ring_clk} {
    set bterm [$block findBTerm $clock]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no port $clock"
    }
    set counts [dict create cells 0 area 0.0 pads 0 gates 0 diodes 0 sinks 0]
    set masters [dict create]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set type [kind $inst]
            switch $type {
                buffer {
                    set box [$inst getBBox]
                    dict incr counts cells
                    dict set counts area [expr {[dict get $counts area] +
                        double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
                    if {[string match htp_clkpad* [lindex [split [$inst getName] /] end]]} {
                        dict incr counts pads
                    }
                    dict incr masters [[$inst getMaster] getName]
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend queue $out
                    }
                }
                gate {
                    dict incr counts gates
                    set out [output_net $inst]
                    if {$out ne "NULL"} {
                        lappend queue $out
                    }
                }
                diode {
                    dict incr counts diodes
                }
                default {
                    dict incr counts sinks
                }
            }
        }
    }
    if {[dict get $counts sinks] == 0} {
        fail "$clock reaches no clock pin"
    }
    puts [format "clock_cells %s: %d cells, %.0f um2, %d pads, %d gates, %d diodes, %d clock pins" \
              $clock [dict get $counts cells] [dict get $counts area] [dict get $counts pads] \
              [dict get $counts gates] [dict get $counts diodes] [dict get $counts sinks]]
    puts "clock_cells $clock masters: [lsort -stride 2 -index 0 $masters]"
    foreach key {cells pads gates diodes sinks} {
        dict incr totals $key [dict get $counts $key]
    }
    dict set totals area [expr {[dict get $totals area] + [dict get $counts area]}]
}
puts [format "clock_cells both: %d cells, %.0f um2, %d pads, %d gates, %d diodes, %d clock pins" \
          [dict get $totals cells] [dict get $totals area] [dict get $totals pads] \
          [dict get $totals gates] [dict get $totals diodes] [dict get $totals sinks]]
