# ----------------------------------------------------------------------------
# pins.tcl : block pins by interface and edge
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Edge, span in um along the edge from the core's south-west corner, and the
# ports in order from the span's start (west to east, south to north). The
# spans keep every pin clear of the macros.
set pin_groups {
    west    20  190 {rgb_data* rgb_valid rgb_sol rgb_eol rgb_sop rgb_ready}
    east   420  620 {dot_data* dot_valid dot_sol dot_eol dot_sop dot_ready}
    north  865  985 {ring_in_data* ring_in_valid ring_clk ring_rst_n ring_out_valid ring_out_data*}
    south  100  850 {scan_in* scan_out* scan_mode scan_en rst_n clk}
}

# East and west pins lie on the horizontal Metal3, north and south pins on
# the vertical Metal2.
set horizontal_layer Metal3
set vertical_layer   Metal2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc bus_bit {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

# nearest track to a point, kept inside the span
proc nearest_track {tracks point low high} {
    set index [lsearch -sorted -integer -bisect $tracks $point]
    set below [lindex $tracks $index]
    set above [lindex $tracks [expr {$index + 1}]]
    set track [expr {$above ne "" && $above - $point < $point - $below ? $above : $below}]
    if {$track < $low} {
        set track $above
    }
    if {$track > $high} {
        set track $below
    }
    return $track
}

set placed {}
foreach {edge start end patterns} $pin_groups {
    if {$edge eq "west" || $edge eq "east"} {
        set layer [$tech findLayer $horizontal_layer]
    } else {
        set layer [$tech findLayer $vertical_layer]
    }

    # bus bits in ascending order, each pattern in turn
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            utl::error FLW 911 "Pin pattern $pattern matches no port."
        }
        foreach name [lsort -command {apply {{a b} {expr {[bus_bit $a] - [bus_bit $b]}}}} $matched] {
            lappend names $name
        }
    }

    # even spacing from start to end, snapped to the layer's tracks, each pin
    # centred its half length inside the die edge
    set track_grid [$block findTrackGrid $layer]
    set count [llength $names]
    set width [$layer getWidth]
    set length [expr {max(4 * $width, int(ceil([$layer getArea] * $dbu * $dbu / $width)))}]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$start + ($count > 1 ? $index * ($end - $start) / double($count - 1) : 0.0)}]
        switch $edge {
            west  { set x [expr {[$die xMin] + $length / 2}]; set y [expr {[$core yMin] + round($along * $dbu)}] }
            east  { set x [expr {[$die xMax] - $length / 2}]; set y [expr {[$core yMin] + round($along * $dbu)}] }
            south { set y [expr {[$die yMin] + $length / 2}]; set x [expr {[$core xMin] + round($along * $dbu)}] }
            north { set y [expr {[$die yMax] - $length / 2}]; set x [expr {[$core xMin] + round($along * $dbu)}] }
        }
        if {$edge eq "west" || $edge eq "east"} {
            set y [nearest_track [$track_grid getGridY] $y [expr {[$core yMin] + $start * $dbu}] [expr {[$core yMin] + $end * $dbu}]]
            set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
        } else {
            set x [nearest_track [$track_grid getGridX] $x [expr {[$core xMin] + $start * $dbu}] [expr {[$core xMin] + $end * $dbu}]]
            set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
        }
        set name [lindex $names $index]
        place_pin -pin_name $name -layer [$layer getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -pin_size $size -force_to_die_boundary
        foreach bpin [[$block findBTerm $name] getBPins] {
            $bpin setPlacementStatus LOCKED
        }
        lappend placed $name
    }
}

# every port must have a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[lsearch -exact $placed [$bterm getName]] < 0} {
        utl::error FLW 912 "Port [$bterm getName] belongs to no pin group."
    }
}
