# ----------------------------------------------------------------------------
# macro_place.tcl : lattice and error buffer placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]

set block_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend block_macros $inst
    }
}

# ----------------------------------------------------------------------------
# Planned places
# ----------------------------------------------------------------------------

# Lower-left corner after orientation, in um from the core's south-west
# corner, rows listed north to south. The SRAM pins lie on the bottom edge in
# R0, so R0 rows face their pins south and MX rows north, and each pin
# channel is faced by the two rows beside it. The lattice block sits flush
# with the core's north edge and the error buffer with its east edge, so
# that no strip of cells is left beyond a macro, whose nets would have to
# cross it where Metal2 to Metal4 are blocked.
set north [expr {double([$core dy]) / $dbu}]
set east  [expr {double([$core dx]) / $dbu}]

set lattice_row     191.34
set lattice_channel 70.00
set lattice_gap     7.56
set lattice_column  426.64
set buffer_width    784.48
set buffer_height   336.46

set row_a [expr {$north - $lattice_row}]
set row_b [expr {$row_a - $lattice_channel - $lattice_row}]
set row_c [expr {$row_b - $lattice_gap - $lattice_row}]
set row_d [expr {$row_c - $lattice_channel - $lattice_row}]

set macro_places [list \
    lattice_b0_lo RM_IHPSG13_1P_512x32_c2_bm_bist  0.00            $row_a R0 \
    lattice_b1_lo RM_IHPSG13_1P_512x32_c2_bm_bist  $lattice_column $row_a R0 \
    lattice_b0_hi RM_IHPSG13_1P_512x32_c2_bm_bist  0.00            $row_b MX \
    lattice_b1_hi RM_IHPSG13_1P_512x32_c2_bm_bist  $lattice_column $row_b MX \
    lattice_b2_lo RM_IHPSG13_1P_512x32_c2_bm_bist  0.00            $row_c R0 \
    lattice_b3_lo RM_IHPSG13_1P_512x32_c2_bm_bist  $lattice_column $row_c R0 \
    lattice_b2_hi RM_IHPSG13_1P_512x32_c2_bm_bist  0.00            $row_d MX \
    lattice_b3_hi RM_IHPSG13_1P_512x32_c2_bm_bist  $lattice_column $row_d MX \
    error_buffer  RM_IHPSG13_1P_1024x64_c2_bm_bist [expr {$east - $buffer_width}] [expr {$north - $buffer_height}] R0]

if {[llength $block_macros] != [expr {[llength $macro_places] / 5}]} {
    utl::error FLW 901 "Found [llength $block_macros] macros, the floorplan places [expr {[llength $macro_places] / 5}]."
}

# ----------------------------------------------------------------------------
# Place, lock and report
# ----------------------------------------------------------------------------

puts [format "%-44s %-6s %10s %10s %8s %8s" instance orient x_um y_um dx_um dy_um]

foreach {name master x_um y_um orient} $macro_places {
    set found {}
    foreach inst $block_macros {
        set inst_name [string map {\\ ""} [$inst getName]]
        if {[string match "*$name/*" $inst_name] && [[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 902 "Macro $name ($master) matches [llength $found] instances."
    }
    set inst [lindex $found 0]

    # die coordinates on the manufacturing grid
    set x [expr {[$core xMin] + round($x_um * $dbu / $grid) * $grid}]
    set y [expr {[$core yMin] + round($y_um * $dbu / $grid) * $grid}]

    # Exact places, because the SRAM pins sit on no track pitch and snapping
    # them to the tracks only moves the macros.
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -orientation $orient -exact
    $inst setPlacementStatus LOCKED

    set box [$inst getBBox]
    puts [format "%-44s %-6s %10.3f %10.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
              [expr {double([$box xMin] - [$core xMin]) / $dbu}] [expr {double([$box yMin] - [$core yMin]) / $dbu}] \
              [expr {double([$box xMin] - [$core xMin]) / $dbu - $x_um}] [expr {double([$box yMin] - [$core yMin]) / $dbu - $y_um}]]
}

# ----------------------------------------------------------------------------
# Halos
# ----------------------------------------------------------------------------

# Keep-out beside each macro, and behind it where the core continues. The
# pin edge gets none, because a 70 um pin channel holds the select and
# capture logic.
set halo_um $::env(MACRO_SIDE_HALO)

# Hard placement blockages west, east and behind each macro, clipped to the
# core and skipped where another macro already covers the ground.
set halo [expr {round($halo_um * $dbu)}]

proc covered_by_macro {macros x1 y1 x2 y2} {
    foreach inst $macros {
        set box [$inst getBBox]
        if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
            return 1
        }
    }
    return 0
}

foreach inst $block_macros {
    set box [$inst getBBox]
    set sides [list \
        [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] \
        [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]]

    # the back edge is north in R0 and south in MX
    if {[$inst getOrient] eq "R0"} {
        lappend sides [list [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    } else {
        lappend sides [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [$box yMin]]
    }

    foreach side $sides {
        lassign $side x1 y1 x2 y2
        set x1 [expr {max($x1, [$core xMin])}]
        set y1 [expr {max($y1, [$core yMin])}]
        set x2 [expr {min($x2, [$core xMax])}]
        set y2 [expr {min($y2, [$core yMax])}]
        if {$x2 - $x1 < $dbu || $y2 - $y1 < $dbu} {
            continue
        }
        if {[covered_by_macro $block_macros $x1 $y1 $x2 $y2]} {
            continue
        }
        odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    }
}

# ----------------------------------------------------------------------------
# Pin channel density
# ----------------------------------------------------------------------------

# Every net of a pin channel leaves it sideways on Metal3 or Metal5. The
# global placer fills a channel to half at most, which leaves room for the
# banks' select and capture logic under the pins and keeps the ring node and
# vertex rotation from crowding in (run r11 overflowed there). A quarter
# left both channels under 45% in the final database of run r18, while the
# bins around them reached 90 to 99%.
foreach {y1 y2} [list [expr {$row_b + $lattice_row}] $row_a [expr {$row_d + $lattice_row}] $row_c] {
    create_blockage -region [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu + $y1}] \
                                  [expr {double([$core xMin]) / $dbu + 2 * $lattice_column - 10.0}] [expr {double([$core yMin]) / $dbu + $y2}]] \
        -max_density 50
}

# Every net of a channel leaves it through its east mouth, so the cells
# east of the mouth are held to 60%. With the lattice rows set apart the
# placer filled the 95 um beyond channel 2's mouth to 76% (63% before), and
# global route overflowed there (record r33).
foreach {y1 y2} [list [expr {$row_b + $lattice_row}] $row_a [expr {$row_d + $lattice_row}] $row_c] {
    set mouth_x [expr {double([$core xMin]) / $dbu + 2 * $lattice_column - 10.0 + $halo_um}]
    create_blockage -region [list $mouth_x [expr {double([$core yMin]) / $dbu + $y1 - 30.0}] \
                                  [expr {$mouth_x + 95.0}] [expr {double([$core yMin]) / $dbu + $y2 + 30.0}]] \
        -max_density 60
}
