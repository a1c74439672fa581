# ----------------------------------------------------------------------------
# ir_sources.tcl : IR-drop feed points at the chip's TopMetal2 crossings
# ----------------------------------------------------------------------------
#
# Usage: openroad -no_init -exit scripts/ir_sources.tcl
#
# Run from the repository root. IR_ODB names another database and
# IR_SOURCES another output file.

proc fail {text} {
    puts "FAIL ir_sources: $text"
    exit 1
}

proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set work_home [environment WORK_HOME build/flow]
set variant   [environment FLOW_VARIANT base]
set results   $work_home/results/ihp-sg13g2/htp/$variant

set odb    [environment IR_ODB $results/2_floorplan.odb]
set output [environment IR_SOURCES signoff/htp.sources.toml]

if {![file exists $odb]} {
    fail "$odb is missing"
}
read_db $odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Chip grid
# ----------------------------------------------------------------------------

# The chip's TopMetal2 straps are assumed to run east to west with one VDD
# and one VSS strap every 150 um, so that a strap of either net lies every
# 75 um. Where the block will sit on that grid is not known yet, so the
# straps are centred on the die, VDD lowest.
set pair_pitch   [environment IR_PAIR_PITCH 150.0]
set strap_pitch  [expr {$pair_pitch / 2.0}]
set die_bottom   [expr {double([$die yMin]) / $dbu}]
set die_top      [expr {double([$die yMax]) / $dbu}]
set die_left     [expr {double([$die xMin]) / $dbu}]
set die_right    [expr {double([$die xMax]) / $dbu}]
set strap_count  [expr {int(floor(($die_top - $die_bottom) / $strap_pitch))}]
set die_middle   [expr {($die_top + $die_bottom) / 2.0}]

set chip_straps(VDD) {}
set chip_straps(VSS) {}
for {set index 0} {$index < $strap_count} {incr index} {
    set y [expr {$die_middle + ($index - ($strap_count - 1) / 2.0) * $strap_pitch}]
    set y [expr {round($y * $dbu) / double($dbu)}]
    lappend chip_straps([expr {$index % 2 ? "VSS" : "VDD"}]) $y
}

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# One point on the centre line of each block TopMetal1 shape of the net
# where a chip strap of the same net crosses it.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no supply net $net_name in $odb"
    }

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $straps] == 0} {
        fail "net $net_name has no TopMetal1 strap in $odb"
    }

    set points($net_name) {}
    foreach strap [lsort -integer -index 0 $straps] {
        lassign $strap x1 y1 x2 y2
        if {$x2 - $x1 >= $y2 - $y1} {
            continue
        }
        set x [expr {($x1 + $x2) / 2 / double($dbu)}]
        if {$x <= $die_left || $x >= $die_right} {
            continue
        }
        foreach y $chip_straps($net_name) {
            if {$y * $dbu >= $y1 && $y * $dbu <= $y2} {
                lappend points($net_name) [list $x $y]
            }
        }
    }
    set points($net_name) [lsort -real -index 0 [lsort -real -index 1 $points($net_name)]]
    if {[llength $points($net_name)] == 0} {
        fail "no chip strap crosses a TopMetal1 strap of $net_name"
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set rule [string repeat - 78]
set file [open $output w]

puts $file "# $rule"
puts $file "# [file tail $output] : IR-drop feed points, written by scripts/ir_sources.tcl"
puts $file "# $rule"
puts $file ""
puts $file "# Crossings of the block's TopMetal1 straps in [file tail $odb] with chip"
puts $file [format "# TopMetal2 straps assumed every %g um, VDD and VSS alternating, centred" $strap_pitch]
puts $file [format "# on the %g x %g um die." [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
puts $file ""
puts $file "\[power\]"
foreach net_name {VDD VSS} {
    puts $file "sources.$net_name = \["
    foreach point $points($net_name) {
        lassign $point x y
        puts $file [format "    \[\"TopMetal1\", %9.3f, %9.3f\]," $x $y]
    }
    puts $file "\]"
}
close $file

puts [format "PASS ir_sources: %d VDD and %d VSS points on %d chip straps, written to %s" \
    [llength $points(VDD)] [llength $points(VSS)] $strap_count $output]
