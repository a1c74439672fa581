# ----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, layer and scan targets of HTP
# ----------------------------------------------------------------------------
#
# Usage: openroad -exit scripts/check_floorplan.tcl
#
# Environment: WORK_HOME and FLOW_VARIANT locate the build, FLOORPLAN_ODB
# may name another placed database, MIN_ROUTING_LAYER and MAX_ROUTING_LAYER
# are the flow's settings, and REQUIRE_CHAINS=1 makes unstitched scan chains
# a miss. Prints one line per item and exits non-zero on any miss.

set results $::env(WORK_HOME)/results/ihp-sg13g2/htp/$::env(FLOW_VARIANT)
set reports $::env(WORK_HOME)/reports/ihp-sg13g2/htp/$::env(FLOW_VARIANT)

set odb [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$results/3_3_place_gp.odb"}]
set synth_report $reports/synth_units.txt

set misses 0

proc item {result name text} {
    upvar #0 misses misses
    puts [format "%-4s %-24s %s" $result $name $text]
    if {$result eq "MISS"} {
        incr misses
    }
}

foreach file [list $odb $synth_report] {
    if {![file exists $file]} {
        item MISS input "$file is missing"
        exit 1
    }
}
read_db $odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    upvar #0 dbu dbu
    return [expr {double($value) / $dbu}]
}

proc area_um2 {x1 y1 x2 y2} {
    return [expr {[um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
}

# overlap area of two boxes given as {x1 y1 x2 y2}, in dbu squared
proc overlap {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    set width  [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set height [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    return [expr {double($width) * $height}]
}

proc box_list {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_utilization 56.0
set utilization_margin 1.0
set target_aspect      1.5
set max_region_density 65.0
set final [expr {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)}]
set side_halo_um       10.0
set place_tolerance_um 0.005
set signal_layers      {Metal2 Metal3 Metal4 Metal5}
set supply_layers      {Metal1 Metal5 TopMetal1}

# Macro places and regions follow the core's north and east edges (HTP
# specification, section 6.2; HTP memory map, section 2), so they are set
# once the database is read.
set lattice_row     191.34
set lattice_channel 70.00
set lattice_gap     7.56
set lattice_column  426.64
set lattice_width   843.28
set buffer_width    784.48
set buffer_height   336.46

# Pin spans in um of the core, by interface
set pin_spans {
    rgb_*  west   20  190
    dot_*  east   420  620
    ring_* north  865  985
    clk    south  100  850
    rst_n  south  100  850
    scan_* south  100  850
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set core_area [area_um2 {*}[box_list $core]]
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area_um2 {*}[box_list [$inst getBBox]]]}]
}
set free_area [expr {$core_area - $macro_area}]

# synthesized logic area, buffers aside, from the synthesis report
set logic_area ""
set report [open $synth_report]
foreach line [split [read $report] \n] {
    if {[lindex $line 0] eq "total"} {
        set logic_area [lindex $line 5]
    }
}
close $report

if {$logic_area eq ""} {
    item MISS utilization "no total in $synth_report"
} else {
    set utilization [expr {100.0 * $logic_area / $free_area}]
    set text [format "%.1f%% (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros; target %.0f%% +- %.0f)" \
                  $utilization $logic_area $core_area $macro_area $target_utilization $utilization_margin]
    item [expr {abs($utilization - $target_utilization) <= $utilization_margin ? "PASS" : "MISS"}] utilization $text

    # the 3:2 die that gives the target, with the core 20 um inside it
    set wanted_core [expr {$logic_area * 100.0 / $target_utilization + $macro_area}]
    set height [expr {(100.0 + sqrt(10000.0 - 6.0 * (1600.0 - $wanted_core))) / 3.0}]
    puts [format "     %-24s %.0f x %.0f um die for %.0f%%" die_for_target [expr {ceil(1.5 * $height)}] [expr {ceil($height)}] $target_utilization]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
item [expr {abs($aspect - $target_aspect) <= 0.005 * $target_aspect ? "PASS" : "MISS"}] die_aspect \
    [format "%.4f (%.2f x %.2f um die, %.2f x %.2f um core; target 3:2)" $aspect [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# ----------------------------------------------------------------------------
# Macro places and orientation
# ----------------------------------------------------------------------------

set found_macros {}
# Lower-left corner after orientation, in um from the core's south-west
# corner, rows north to south
set north [um [$core dy]]
set east  [um [$core dx]]
set row_a [expr {$north - $lattice_row}]
set row_b [expr {$row_a - $lattice_channel - $lattice_row}]
set row_c [expr {$row_b - $lattice_gap - $lattice_row}]
set row_d [expr {$row_c - $lattice_channel - $lattice_row}]
set planned_macros [list \
    lattice_b0_lo 0.00            $row_a R0 \
    lattice_b1_lo $lattice_column $row_a R0 \
    lattice_b0_hi 0.00            $row_b MX \
    lattice_b1_hi $lattice_column $row_b MX \
    lattice_b2_lo 0.00            $row_c R0 \
    lattice_b3_lo $lattice_column $row_c R0 \
    lattice_b2_hi 0.00            $row_d MX \
    lattice_b3_hi $lattice_column $row_d MX \
    error_buffer  [expr {$east - $buffer_width}] [expr {$north - $buffer_height}] R0]

foreach {name x_um y_um orient} $planned_macros {
    set matches {}
    foreach inst $macros {
        if {[string match "*$name/*" [string map {\\ ""} [$inst getName]]]} {
            lappend matches $inst
        }
    }
    if {[llength $matches] != 1} {
        item MISS macro_$name "[llength $matches] instances match"
        continue
    }
    set inst [lindex $matches 0]
    lappend found_macros $inst
    set box [$inst getBBox]
    set x [um [expr {[$box xMin] - [$core xMin]}]]
    set y [um [expr {[$box yMin] - [$core yMin]}]]
    set placed [expr {abs($x - $x_um) <= $place_tolerance_um && abs($y - $y_um) <= $place_tolerance_um}]
    set oriented [expr {[$inst getOrient] eq $orient}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
    item [expr {$placed && $oriented && $fixed ? "PASS" : "MISS"}] macro_$name \
        [format "(%.3f, %.3f) %s %s, planned (%.2f, %.2f) %s" $x $y [$inst getOrient] [$inst getPlacementStatus] $x_um $y_um $orient]
}
if {[llength $macros] != [llength $found_macros]} {
    item MISS macro_count "[llength $macros] macros in the design, [llength $found_macros] planned"
}

# Every two macros stand at least the gap between the lattice rows apart (HTP specification, section 6.2), so that the kit's spacing
# rules hold between the shapes that two SRAM layouts draw at their edges.
set gap_faults {}
set closest ""
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [box_list [[lindex $macros $i] getBBox]] ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [box_list [[lindex $macros $j] getBBox]] bx1 by1 bx2 by2
        set x_overlap [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        set y_overlap [expr {min($ay2, $by2) - max($ay1, $by1)}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            set gap [expr {-min($x_overlap, $y_overlap)}]
        } else {
            # Euclidean, as the kit's spacing rules measure a corner too
            set gap [expr {round(hypot(max(0, -$x_overlap), max(0, -$y_overlap)))}]
        }
        set pair "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        if {$closest eq "" || $gap < [lindex $closest 0]} {
            set closest [list $gap $pair]
        }
        if {$gap < round(($lattice_gap - $place_tolerance_um) * $dbu)} {
            lappend gap_faults [format "%s %.3f um apart" $pair [um $gap]]
        }
    }
}
if {$closest eq ""} {
    item MISS macro_gaps "fewer than two macros"
} elseif {[llength $gap_faults]} {
    item MISS macro_gaps "[llength $gap_faults] pairs under $lattice_gap um, first [lindex $gap_faults 0]"
} else {
    item PASS macro_gaps [format "every two macros at least %.2f um apart (closest %.3f um, %s)" $lattice_gap \
                              [um [lindex $closest 0]] [lindex $closest 1]]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Beside each macro and behind it (where the core continues) no row may
# reach within the side halo unless a placement blockage covers it. The pin
# edge carries no blockage, and its first row lies within one row height of
# the 2.5 um row cut.
set halo [expr {round($side_halo_um * $dbu)}]
set pin_row_gap_um 6.28
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blockages {}
foreach blockage [$block getBlockages] {
    lappend blockages [box_list [$blockage getBBox]]
}
set rows {}
foreach row [$block getRows] {
    lappend rows [box_list [$row getBBox]]
}

proc clipped {box} {
    upvar #0 core core
    lassign $box x1 y1 x2 y2
    return [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
                 [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
}

proc covered {box boxes} {
    set total 0.0
    foreach other $boxes {
        set total [expr {$total + [overlap $box $other]}]
    }
    return $total
}

set halo_faults {}
foreach inst $macros {
    lassign [box_list [$inst getBBox]] x1 y1 x2 y2
    set keep_out [list [list [expr {$x1 - $halo}] $y1 $x1 $y2] [list $x2 $y1 [expr {$x2 + $halo}] $y2]]
    if {[$inst getOrient] eq "R0"} {
        lappend keep_out [list $x1 $y2 $x2 [expr {$y2 + $halo}]]
        set pin_edge [list $x1 [expr {$y1 - $row_height}] $x2 $y1]
    } else {
        lappend keep_out [list $x1 [expr {$y1 - $halo}] $x2 $y1]
        set pin_edge [list $x1 $y2 $x2 [expr {$y2 + $row_height}]]
    }
    foreach box $keep_out {
        set box [clipped $box]
        lassign $box bx1 by1 bx2 by2
        if {$bx2 <= $bx1 || $by2 <= $by1} {
            continue
        }
        set macro_cover [covered $box [lmap other $macros {box_list [$other getBBox]}]]
        set open_rows [expr {[covered $box $rows] - [covered $box $blockages]}]
        if {$open_rows > 0.01 * [overlap $box $box] && $macro_cover < 0.99 * [overlap $box $box]} {
            lappend halo_faults "[$inst getName] keep-out at ([um $bx1], [um $by1]) has open rows"
        }
    }
    set pin_box [clipped $pin_edge]
    if {[overlap $pin_box $pin_box] > 0 && [covered $pin_box $blockages] > 0} {
        lappend halo_faults "[$inst getName] pin edge is blocked"
    }

    # Rows within 2.5 um of the pin edge are cut for rule NW.b1, so the
    # first row may lie at most that and one row height away.
    set facing [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
    set gap {}
    foreach row $rows {
        lassign $row rx1 ry1 rx2 ry2
        if {$rx2 <= $x1 || $rx1 >= $x2} {
            continue
        }
        set distance [expr {$facing eq "south" ? $y1 - $ry2 : $ry1 - $y2}]
        if {$distance >= 0 && ($gap eq "" || $distance < $gap)} {
            set gap $distance
        }
    }
    if {$gap ne "" && $gap > $pin_row_gap_um * $dbu} {
        lappend halo_faults [format "%s first row %.2f um off its pin edge" [$inst getName] [um $gap]]
    }
}
if {[llength $halo_faults]} {
    item MISS keep_outs [lindex $halo_faults 0]
} else {
    item PASS keep_outs "$side_halo_um um beside and behind every macro, none along its pin edge, first row within $pin_row_gap_um um of it"
}

# ----------------------------------------------------------------------------
# Region densities
# ----------------------------------------------------------------------------

# Synthesized cells only: port buffers are left out, and a scan flop counts
# with the area of the flop it replaced, as utilization does.
proc synthesized_area {inst} {
    upvar #0 dbu dbu
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^sg13g2_sdf} $name sg13g2_df plain]} {
        set twin [[ord::get_db] findMaster $plain]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
        continue
    }
    if {[regexp {^(input|output)\d+$} [$inst getName]] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    lappend cells [list [box_list [$inst getBBox]] [synthesized_area $inst]]
}

set macro_boxes [lmap inst $macros {box_list [$inst getBBox]}]
set all_used 0.0
foreach cell $cells {
    set all_used [expr {$all_used + [lindex $cell 1]}]
}
set rest_used $all_used
set rest_free [expr {[overlap [box_list $core] [box_list $core]] - [covered [box_list $core] $macro_boxes]}]

# The limit holds for the starting density after global placement. On a
# routed database (REQUIRE_CHAINS=1) the densities are printed as figures,
# because the tree, repair and hold buffers have been added since.
proc density_item {name used free} {
    upvar #0 max_region_density limit dbu dbu final final
    set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
    set text [format "%.1f%% (%.0f um2 of cells in %.0f um2 free; limit %.0f%%)" $density [expr {$used / $dbu / $dbu}] [expr {$free / $dbu / $dbu}] $limit]
    if {$final} {
        item INFO density_$name "$text, final, not judged"
    } else {
        item [expr {$density <= $limit ? "PASS" : "MISS"}] density_$name $text
    }
}

# Regions in um of the core. The channels lie inside the lattice block, and
# the other three regions are disjoint, so whatever lies outside them is
# reported as elsewhere.
set lattice_east [expr {$lattice_width + 10.0}]
set regions [list \
    lattice_block   0             $row_d                              $lattice_width $north \
    pin_channel_1   0             [expr {$row_b + $lattice_row}]      $lattice_width $row_a \
    pin_channel_2   0             [expr {$row_d + $lattice_row}]      $lattice_width $row_c \
    south_west_band 0             0                                   $lattice_east  [expr {$row_d - 9.6}] \
    east_region     $lattice_east 0                                   $east          $north]
set disjoint_regions {lattice_block south_west_band east_region}

foreach {name rx1 ry1 rx2 ry2} $regions {
    set box [list [expr {[$core xMin] + round($rx1 * $dbu)}] [expr {[$core yMin] + round($ry1 * $dbu)}] \
                  [expr {[$core xMin] + round($rx2 * $dbu)}] [expr {[$core yMin] + round($ry2 * $dbu)}]]
    set free [expr {[overlap $box $box] - [covered $box $macro_boxes]}]
    set used 0.0
    foreach cell $cells {
        lassign $cell cell_box cell_area
        set part [overlap $box $cell_box]
        if {$part > 0} {
            set used [expr {$used + $cell_area * $part / [overlap $cell_box $cell_box]}]
        }
    }
    if {$name in $disjoint_regions} {
        set rest_used [expr {$rest_used - $used}]
        set rest_free [expr {$rest_free - $free}]
    }
    density_item $name $used $free
}
density_item elsewhere $rest_used $rest_free

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each port sits on its interface's edge inside its span, on a signal
# layer, and faces no macro within 100 um of the edge.
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set span {}
    foreach {pattern edge start end} $pin_spans {
        if {[string match $pattern $name]} {
            set span [list $edge $start $end]
            break
        }
    }
    if {![llength $span]} {
        lappend pin_faults "$name belongs to no interface"
        continue
    }
    lassign $span edge start end
    set bpins [$bterm getBPins]
    if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
        lappend pin_faults "$name is not placed"
        continue
    }
    incr pin_count
    set pin_box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$pin_box getTechLayer] getName]
    set cx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set cy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    switch $edge {
        west  { set on_edge [expr {[$pin_box xMin] == [$die xMin]}]; set along [um [expr {$cy - [$core yMin]}]] }
        east  { set on_edge [expr {[$pin_box xMax] == [$die xMax]}]; set along [um [expr {$cy - [$core yMin]}]] }
        south { set on_edge [expr {[$pin_box yMin] == [$die yMin]}]; set along [um [expr {$cx - [$core xMin]}]] }
        north { set on_edge [expr {[$pin_box yMax] == [$die yMax]}]; set along [um [expr {$cx - [$core xMin]}]] }
    }
    if {!$on_edge || $along < $start || $along > $end} {
        lappend pin_faults [format "%s at %.2f um is not on the %s edge within %s to %s" $name $along $edge $start $end]
    }
    if {$layer ni $signal_layers} {
        lappend pin_faults "$name is on $layer"
    }
    set reach [expr {round(100.0 * $dbu)}]
    switch $edge {
        west  { set facing [list [$die xMin] [expr {$cy - $halo}] [expr {[$core xMin] + $reach}] [expr {$cy + $halo}]] }
        east  { set facing [list [expr {[$core xMax] - $reach}] [expr {$cy - $halo}] [$die xMax] [expr {$cy + $halo}]] }
        south { set facing [list [expr {$cx - $halo}] [$die yMin] [expr {$cx + $halo}] [expr {[$core yMin] + $reach}]] }
        north { set facing [list [expr {$cx - $halo}] [expr {[$core yMax] - $reach}] [expr {$cx + $halo}] [$die yMax]] }
    }
    foreach inst $macros {
        if {[overlap $facing [box_list [$inst getBBox]]] > 0} {
            lappend pin_faults "$name faces macro [$inst getName]"
        }
    }
}
if {[llength $pin_faults]} {
    item MISS pins "[llength $pin_faults] faults, first: [lindex $pin_faults 0]"
} else {
    item PASS pins "$pin_count pins on their edges and spans, none facing a macro"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# the flow's settings and the layers stored in the database
set min_layer $::env(MIN_ROUTING_LAYER)
set max_layer $::env(MAX_ROUTING_LAYER)
set db_min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set db_max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set layers_met [expr {$min_layer eq "Metal2" && $max_layer eq "Metal5" && $db_min_layer eq "Metal2" && $db_max_layer eq "Metal5"}]
item [expr {$layers_met ? "PASS" : "MISS"}] routing_layers \
    "signals on $min_layer to $max_layer in the settings, $db_min_layer to $db_max_layer in the database (target Metal2 to Metal5)"

# supply shapes: Metal1 rails, Metal5 and TopMetal1 straps and their vias,
# block supply pins on TopMetal1, nothing on TopMetal2
set supply_faults {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $supply_layers && $layer ni {Metal2 Metal3 Metal4}} {
                lappend supply_faults "[$net getName] has a shape on $layer"
            }
            if {$layer in {Metal2 Metal3 Metal4} && ([$shape getDX] > 5 * $dbu && [$shape getDY] > 5 * $dbu)} {
                lappend supply_faults "[$net getName] has a strap on $layer"
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend supply_faults "[$net getName] pin on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
if {[llength $supply_faults]} {
    item MISS supply_layers "[llength $supply_faults] faults, first: [lindex $supply_faults 0]"
} else {
    item PASS supply_layers "grid on Metal1 rails, Metal5 and TopMetal1, pins on TopMetal1, TopMetal2 free"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 6 run on clk and chain 7 on ring_clk, from scan_in[n] to
# scan_out[n], and every scan flop lies on one chain.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && [$master findMTerm SCD] eq "NULL" && ![string match *gcp* [$master getName]]} {
        incr plain_flops
    }
}
item [expr {$plain_flops == 0 && [llength $scan_flops] > 0 ? "PASS" : "MISS"}] scan_flops \
    "[llength $scan_flops] scan flops, $plain_flops flops without scan"

# the clock port that drives a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} {
            set next [$inst findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

# the scan flop whose scan input a net feeds, or the port it reaches,
# searched through buffers breadth first
proc next_in_chain {net} {
    set front [list $net]
    set port {}
    for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
        set after {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [list flop [$iterm getInst]]
                }
                if {![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
                    continue
                }
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend after [$other getNet]
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                if {$port eq {}} {
                    set port [list port [$bterm getName]]
                }
            }
        }
        set front $after
    }
    return $port
}

set stitched 0
foreach inst $scan_flops {
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
        incr stitched
    }
}
set require_chains [expr {[info exists ::env(REQUIRE_CHAINS)] && $::env(REQUIRE_CHAINS)}]

if {$stitched == 0} {
    item [expr {$require_chains ? "MISS" : "PASS"}] scan_chains \
        "not stitched yet: no scan flop has its scan input connected (a miss only when chains are required)"
} else {
    set chain_faults {}
    set on_chain 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set clock [expr {$chain < 7 ? "clk" : "ring_clk"}]
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set step [next_in_chain [$bterm getNet]]
        set length 0
        while {[lindex $step 0] eq "flop"} {
            set flop [lindex $step 1]
            if {[info exists visited($flop)]} {
                lappend chain_faults "chain $chain loops back to [$flop getName]"
                break
            }
            set visited($flop) 1
            incr length
            if {[clock_port [$flop findITerm CLK]] ne $clock} {
                lappend chain_faults "chain $chain holds [$flop getName] of another clock"
            }
            set step [next_in_chain [[$flop findITerm Q] getNet]]
        }
        if {$step ne [list port "scan_out\[$chain\]"]} {
            lappend chain_faults "chain $chain does not end on scan_out\[$chain\]"
        }
        incr on_chain $length
    }
    if {$on_chain != [llength $scan_flops]} {
        lappend chain_faults "$on_chain of [llength $scan_flops] scan flops lie on a chain"
    }
    item [expr {[llength $chain_faults] ? "MISS" : "PASS"}] scan_chains \
        [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first: [lindex $chain_faults 0]" : "8 chains, $on_chain flops, each on its own clock"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$misses} {
    puts "check_floorplan: $misses items missed"
    exit 1
}
puts "check_floorplan: every item met"
