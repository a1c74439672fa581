# ----------------------------------------------------------------------------
# clock_tree.tcl : the designed clock tree of clk and ring_clk
# ----------------------------------------------------------------------------
#
# Sourced twice by the clock tree step (HTP specification, section 8.1):
#
#   clock_tree::build     before the tree builder (PRE_CTS_TCL): places the
#                         clock gates with their registers and builds the
#                         levels above the leaves, then names the nets below
#                         which the tree builder makes the leaf levels
#   clock_tree::balance   after the tree builder (POST_CTS_TCL): pads the
#                         early branches of the designed levels, bottom up
#
# Everything is found by query: clocks from the constraints, their sinks
# from the netlist, and the regions from the macros of the floorplan. The
# designed cells are named htp_clk_*, the pads htp_clkpad_*, each inside the
# module of its first load.

namespace eval clock_tree {
    variable block [ord::get_db_block]
    variable dbu   [[ord::get_db_block] getDbUnitsPerMicron]

    # Cells of the designed levels. A driver of the designed levels drives
    # at most 8 loads, the kit's fanout limit, which binds clock nets too.
    variable driver_cell   sg13g2_buf_8
    variable macro_cell    sg13g2_buf_4
    variable max_fanout    8

    # Registers on no clock gate hang in leaves of at most 8 within this
    # span, as the tree builder's leaves below the gates do.
    variable leaf_span_um  60.0

    # The feeds from each port, and a gate's branches on the far side of a
    # lattice row, get repeaters at most this far apart (about 10 ps of
    # wire delay at the slow corner on Metal3 and Metal4).
    variable repeater_um   400.0

    # Padding is judged at the slow corner on placement parasitics. One
    # sg13g2_buf_2 adds about 0.103 ns there between the tree's cells, and a
    # load is padded when it is half a stage early. Each round is placed
    # legally before the next one times the tree, because the pads of one
    # load start on one spot.
    variable pad_cells     {sg13g2_buf_2 0.103}
    variable pad_threshold_ns 0.052
    variable pad_rounds    5

    variable serial 0
    variable pad_serial 0
    variable log_prefix "clock_tree:"
}

proc clock_tree::um {value} {
    variable dbu
    return [expr {double($value) / $dbu}]
}

proc clock_tree::dbu_of {value_um} {
    variable dbu
    return [expr {round($value_um * $dbu)}]
}

proc clock_tree::say {text} {
    variable log_prefix
    puts "$log_prefix $text"
}

proc clock_tree::is_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc clock_tree::is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
                  [string match sg13g2_dlygate* $master]}]
}

proc clock_tree::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_tree::output_net {inst} {
    set iterm [output_iterm $inst]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc clock_tree::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_tree::iterm_xy {iterm} {
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

# The lattice block is the box round the lattice macros (the 512x32 SRAMs),
# and its pin channels are the gaps of 20 um or more between two rows of
# them. The south-west band lies below the lattice block and west of its
# east edge and halo, the east region east of it.
proc clock_tree::floorplan {} {
    variable block
    variable regions
    variable macros
    set macros {}
    set lattice {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[string match *512x32* [$master getName]]} {
            lappend lattice [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {[llength $lattice] == 0} {
        utl::error FLW 910 "clock_tree: no lattice macros found"
    }
    set lx1 [tcl::mathfunc::min {*}[lmap box $lattice {lindex $box 0}]]
    set ly1 [tcl::mathfunc::min {*}[lmap box $lattice {lindex $box 1}]]
    set lx2 [tcl::mathfunc::max {*}[lmap box $lattice {lindex $box 2}]]
    set ly2 [tcl::mathfunc::max {*}[lmap box $lattice {lindex $box 3}]]

    # rows of macros by their y span
    set spans [lsort -unique -integer -index 0 [lmap box $lattice {list [lindex $box 1] [lindex $box 3]}]]
    set channels {}
    for {set i 0} {$i < [llength $spans] - 1} {incr i} {
        set top    [lindex $spans $i 1]
        set bottom [lindex $spans [expr {$i + 1}] 0]
        if {$bottom - $top >= [dbu_of 20.0]} {
            lappend channels [list $lx1 $top $lx2 $bottom]
        }
    }
    set halo [dbu_of $::env(MACRO_SIDE_HALO)]
    set core [$block getCoreArea]
    set regions [dict create]
    set index 0
    foreach channel [lsort -integer -decreasing -index 1 $channels] {
        incr index
        dict set regions channel_$index $channel
    }
    dict set regions south_west [list [$core xMin] [$core yMin] [expr {$lx2 + $halo}] $ly1]
    dict set regions east       [list [expr {$lx2 + $halo}] [$core yMin] [$core xMax] [$core yMax]]
    dict set regions lattice    [list $lx1 $ly1 $lx2 $ly2]
    dict for {name box} $regions {
        say [format "region %-10s x %8.2f to %8.2f, y %8.2f to %8.2f um" $name \
                 [um [lindex $box 0]] [um [lindex $box 2]] [um [lindex $box 1]] [um [lindex $box 3]]]
    }
}

proc clock_tree::inside {box x y} {
    lassign $box x1 y1 x2 y2
    return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

proc clock_tree::region_of {x y} {
    variable regions
    foreach name [dict keys $regions] {
        if {[string match channel_* $name] && [inside [dict get $regions $name] $x $y]} {
            return $name
        }
    }
    if {[inside [dict get $regions south_west] $x $y]} {
        return south_west
    }
    if {[inside [dict get $regions lattice] $x $y]} {
        # beside a macro in the lattice block: the nearest channel
        set best ""
        foreach name [dict keys $regions] {
            if {![string match channel_* $name]} {
                continue
            }
            lassign [dict get $regions $name] x1 y1 x2 y2
            set distance [expr {min(abs($y - $y1), abs($y - $y2))}]
            if {$best eq "" || $distance < $best_distance} {
                set best $name
                set best_distance $distance
            }
        }
        return $best
    }
    return east
}

proc clock_tree::on_macro {x y} {
    variable macros
    set halo [dbu_of $::env(MACRO_SIDE_HALO)]
    foreach box $macros {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $halo && $x < $x2 + $halo && $y > $y1 - $halo && $y < $y2 + $halo} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Endpoints and clusters
# ----------------------------------------------------------------------------

# An endpoint is a load of a designed net: {pin x y weight}, where weight is
# the number of register and macro clock pins behind it.
proc clock_tree::centroid {points} {
    set sx 0.0
    set sy 0.0
    set sw 0.0
    foreach point $points {
        lassign $point pin x y weight
        set sx [expr {$sx + $x * $weight}]
        set sy [expr {$sy + $y * $weight}]
        set sw [expr {$sw + $weight}]
    }
    return [list [expr {round($sx / $sw)}] [expr {round($sy / $sw)}]]
}

# Bisection along the longer side at the weighted median, until every part
# holds at most max_count points and spans at most max_span on each side.
proc clock_tree::bisect {points max_count max_span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $max_count && $dx <= $max_span && $dy <= $max_span} {
        return [list $points]
    }
    if {[llength $points] == 1} {
        return [list $points]
    }
    set axis [expr {$dx >= $dy ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                   [bisect [lrange $sorted $half end] $max_count $max_span]]
}

# Legal ground for a designed cell: off the macros and their halos. A place
# on a macro moves to the nearest of the given fall-back points.
proc clock_tree::free_place {x y fallback} {
    if {![on_macro $x $y]} {
        return [list $x $y]
    }
    set best ""
    foreach point $fallback {
        lassign $point pin px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# One designed cell in front of the given loads of a net, at a place in um.
# insert_buffer names a cell for a single load inside that load's module,
# so the new cell is found as the driver of the first load's new net.
proc clock_tree::insert {cell net_name load_pins x y prefix} {
    variable serial
    variable block
    incr serial
    set name ${prefix}_$serial
    lassign [clamp $x $y] x y
    insert_buffer -buffer_cell $cell -net $net_name -load_pins $load_pins \
        -buffer_name $name -net_name ${name}_net \
        -location [list [um $x] [um $y]]
    set iterm [sta::sta_to_db_pin [lindex $load_pins 0]]
    return [[[$iterm getNet] getFirstOutput] getInst]
}

# A place inside the core, 2 um from its edge.
proc clock_tree::clamp {x y} {
    variable block
    set core [$block getCoreArea]
    set inset [dbu_of 2.0]
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    return [list $x $y]
}


# The lattice rows part the core into areas that a clock net can join only
# round the lattice block's east end: each pin channel, and the rest.
proc clock_tree::area_of {region} {
    if {[string match channel_* $region]} {
        return $region
    }
    return open
}

# Leaves of at most 8 registers within leaf_span_um, each driven by a leaf
# cell at their middle, then levels of drivers of at most 8 loads within a
# span that doubles at each level, up to one driver. Returns that driver as
# a point.
proc clock_tree::build_levels {net_name points leaf_cell prefix} {
    variable max_fanout
    variable leaf_span_um
    variable driver_cell
    set loads {}
    foreach group [bisect $points $max_fanout [dbu_of $leaf_span_um]] {
        lassign [centroid $group] gx gy
        lassign [free_place $gx $gy $group] gx gy
        set inst [insert $leaf_cell $net_name [lmap point $group {get_pins [pin_name [lindex $point 0]]}] $gx $gy ${prefix}_leaf]
        lappend loads [list [$inst findITerm A] $gx $gy [llength $group]]
    }
    set span [expr {4 * $leaf_span_um}]
    while {[llength $loads] > 1} {
        set next {}
        foreach cluster [bisect $loads $max_fanout [dbu_of $span]] {
            lassign [centroid $cluster] cx cy
            lassign [free_place $cx $cy $cluster] cx cy
            set weight 0
            foreach point $cluster {
                set weight [expr {$weight + [lindex $point 3]}]
            }
            set inst [insert $driver_cell $net_name [lmap point $cluster {get_pins [pin_name [lindex $point 0]]}] $cx $cy ${prefix}]
            lappend next [list [$inst findITerm A] $cx $cy $weight]
        }
        set loads $next
        set span [expr {2 * $span}]
    }
    return [lindex $loads 0]
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

proc clock_tree::clock_source_net {clock} {
    variable block
    set sources [get_property [get_clocks $clock] sources]
    if {[llength $sources] != 1} {
        utl::error FLW 911 "clock_tree: clock $clock has [llength $sources] sources"
    }
    set bterm [$block findBTerm [get_full_name [lindex $sources 0]]]
    if {$bterm eq "NULL"} {
        utl::error FLW 912 "clock_tree: clock $clock has no port in the block"
    }
    return $bterm
}

proc clock_tree::build_clock {clock} {
    variable block
    variable driver_cell
    variable macro_cell
    variable max_fanout
    variable leaf_span_um
    variable leaf_nets

    set bterm [clock_source_net $clock]
    set net [$bterm getNet]
    set net_name [$net getName]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set port_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Loads of the port's net, sorted by name so that every run builds the
    # same tree.
    set registers {}
    set gates {}
    set macro_pins {}
    foreach iterm [lsort -command {apply {{a b} {string compare [clock_tree::pin_name $a] [clock_tree::pin_name $b]}}} [$net getITerms]] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins $iterm
        } elseif {[is_gate $inst]} {
            lappend gates $inst
        } elseif {[is_buffer $inst]} {
            utl::error FLW 913 "clock_tree: $clock already has a buffer, [$inst getName]"
        } else {
            lappend registers $iterm
        }
    }
    say [format "%s: port at (%.1f, %.1f), %d registers on no gate, %d gates, %d macro clock pins" $clock \
             [um $port_x] [um $port_y] [llength $registers] [llength $gates] [llength $macro_pins]]

    # Endpoints by region and class. A class gathers the branches of like
    # depth below the designed levels, so that the pads that balance one
    # class against another sit once at the class's driver.
    set classes [dict create]

    # Each gate goes to the middle of its registers, or beside the register
    # nearest that middle when the middle falls on a macro. Its class is
    # the depth of the tree below it at 8 sinks a leaf. A gate whose
    # registers lie on both sides of a lattice row sits with the larger
    # part, and its tree is built here, a branch for each part.
    foreach gate $gates {
        set gnet [output_net $gate]
        set points {}
        set parts [dict create]
        foreach iterm [$gnet getITerms] {
            if {[$iterm isInputSignal]} {
                set point [list $iterm {*}[iterm_xy $iterm] 1]
                lappend points $point
                dict lappend parts [area_of [region_of {*}[lrange $point 1 2]]] $point
            }
        }
        set home [lindex [lsort -integer -decreasing -index 1 [lmap {area part} $parts {list $area [llength $part]}]] 0 0]
        lassign [centroid [dict get $parts $home]] cx cy
        lassign [free_place $cx $cy [dict get $parts $home]] gx gy
        set master [$gate getMaster]
        $gate setPlacementStatus PLACED
        $gate setLocation [expr {$gx - [$master getWidth] / 2}] [expr {$gy - [$master getHeight] / 2}]
        set depth [expr {max(1, int(ceil(log([llength $points]) / log(8.0) - 1e-9)))}]
        dict lappend classes [list [region_of $gx $gy] gates_$depth] [list [$gate findITerm CLK] $gx $gy [llength $points]]
        if {[dict size $parts] == 1} {
            lappend leaf_nets [$gnet getName]
            continue
        }
        foreach area [lsort [dict keys $parts]] {
            set branch [build_levels [$gnet getName] [dict get $parts $area] $macro_cell htp_clk_split]
            if {$area ne $home} {
                lassign $branch iterm bx by weight
                repeat [$gnet getName] $iterm $gx $gy $bx $by channel $clock
            }
        }
        say [format "%s: gate %s split over %s, placed in %s" $clock [$gate getName] \
                 [join [lmap {area part} $parts {format "%s %d" $area [llength $part]}] ", "] $home]
    }

    # Each macro clock pin gets a driver of its own, 5 um out from the pin
    # edge, so that it is timed and padded like any other branch.
    foreach iterm $macro_pins {
        lassign [iterm_xy $iterm] px py
        set box [[$iterm getInst] getBBox]
        set out [dbu_of 5.0]
        set dy [expr {abs($py - [$box yMin]) < abs($py - [$box yMax]) ? -$out : $out}]
        set inst [insert $macro_cell $net_name [list [get_pins [pin_name $iterm]]] $px [expr {$py + $dy}] htp_clk_macro]
        dict lappend classes [list [region_of $px [expr {$py + $dy}]] macros] [list [$inst findITerm A] $px [expr {$py + $dy}] 1]
    }

    # Registers on no gate: leaves of at most 8 within 60 um, each driven
    # by a sg13g2_buf_4 at their middle, as the tree builder makes them.
    set by_region [dict create]
    foreach iterm $registers {
        lassign [iterm_xy $iterm] x y
        dict lappend by_region [region_of $x $y] [list $iterm $x $y 1]
    }
    foreach region [lsort [dict keys $by_region]] {
        foreach group [bisect [dict get $by_region $region] $max_fanout [dbu_of $leaf_span_um]] {
            lassign [centroid $group] gx gy
            lassign [free_place $gx $gy $group] gx gy
            set pins [lmap point $group {get_pins [pin_name [lindex $point 0]]}]
            set inst [insert $macro_cell $net_name $pins $gx $gy htp_clk_leaf]
            dict lappend classes [list $region leaves] [list [$inst findITerm A] $gx $gy [llength $group]]
        }
    }

    # Designed levels: within each region and class, drivers of at most 8
    # loads at the weighted middle of their loads, level by level, until
    # one driver carries the class; then one driver carries the region.
    set class_drivers [dict create]
    foreach key [lsort [dict keys $classes]] {
        lassign $key region class
        set points [dict get $classes $key]
        set level 1
        set span [expr {4 * $leaf_span_um}]
        while {[llength $points] > 1 || $level == 1} {
            set next {}
            foreach cluster [bisect $points $max_fanout [dbu_of $span]] {
                lassign [centroid $cluster] cx cy
                lassign [free_place $cx $cy $cluster] cx cy
                set weight 0
                foreach point $cluster {
                    set weight [expr {$weight + [lindex $point 3]}]
                }
                set pins [lmap point $cluster {get_pins [pin_name [lindex $point 0]]}]
                set inst [insert $driver_cell $net_name $pins $cx $cy htp_clk_${region}_${class}_l$level]
                lappend next [list [$inst findITerm A] $cx $cy $weight]
            }
            set points $next
            set span [expr {2 * $span}]
            incr level
        }
        set point [lindex $points 0]
        say [format "%s: %-10s %-8s %4d sinks, %d levels, driver at (%.1f, %.1f)" $clock $region $class \
                 [lindex $point 3] [expr {$level - 1}] [um [lindex $point 1]] [um [lindex $point 2]]]
        dict lappend class_drivers $region $point
    }
    set region_drivers {}
    foreach region [lsort [dict keys $class_drivers]] {
        set points [dict get $class_drivers $region]
        lassign [centroid $points] cx cy
        lassign [free_place $cx $cy $points] cx cy
        set weight 0
        foreach point $points {
            set weight [expr {$weight + [lindex $point 3]}]
        }
        set pins [lmap point $points {get_pins [pin_name [lindex $point 0]]}]
        set inst [insert $driver_cell $net_name $pins $cx $cy htp_clk_${region}_region]
        say [format "%s: region %-10s %4d sinks, %d classes, driver at (%.1f, %.1f)" $clock $region $weight \
                 [llength $points] [um $cx] [um $cy]]
        lappend region_drivers [list [$inst findITerm A] $cx $cy $weight $region]
    }

    # The root sits at the port, and feeds each region's driver along a
    # path of repeaters: north past the lattice block's east edge, then
    # west along the channel for a pin channel; along the core's edge, then
    # straight to the driver, for the others.
    set root [insert $driver_cell $net_name [lmap point $region_drivers {get_pins [pin_name [lindex $point 0]]}] \
                  $port_x $port_y htp_clk_root]
    set root_net [[output_net $root] getName]
    lassign [clamp $port_x $port_y] port_x port_y
    foreach point $region_drivers {
        lassign $point iterm x y weight region
        repeat $root_net $iterm $port_x $port_y $x $y $region $clock
    }
}

# Repeaters on the net from (x1, y1) to the load pin at (x2, y2), spaced at
# most repeater_um along the path, the last one nearest the load first.
proc clock_tree::repeat {net_name iterm x1 y1 x2 y2 region clock} {
    variable regions
    variable driver_cell
    variable repeater_um
    set halo [dbu_of $::env(MACRO_SIDE_HALO)]
    if {[string match channel_* $region]} {
        lassign [dict get $regions lattice] lx1 ly1 lx2 ly2
        set corner_x [expr {$lx2 + $halo + [dbu_of 5.0]}]
        set path [list [list $x1 $y1] [list $corner_x $y1] [list $corner_x $y2] [list $x2 $y2]]
    } else {
        set path [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2]]
    }
    # cumulative length along the path
    set length 0
    set legs {}
    for {set i 0} {$i < [llength $path] - 1} {incr i} {
        lassign [lindex $path $i] ax ay
        lassign [lindex $path [expr {$i + 1}]] bx by
        set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
        lappend legs [list $ax $ay $bx $by $length $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {int(ceil(double($length) / [dbu_of $repeater_um])) - 1}]
    if {$count < 1} {
        return
    }
    set step [expr {double($length) / ($count + 1)}]
    set load [get_pins [pin_name $iterm]]
    set names {}
    # from the load back to the driver, each repeater drives the one after it
    for {set k $count} {$k >= 1} {incr k -1} {
        set at [expr {$k * $step}]
        foreach leg $legs {
            lassign $leg ax ay bx by start leg_length
            if {$at >= $start && $at <= $start + $leg_length} {
                set t [expr {$leg_length > 0 ? ($at - $start) / double($leg_length) : 0.0}]
                set rx [expr {round($ax + ($bx - $ax) * $t)}]
                set ry [expr {round($ay + ($by - $ay) * $t)}]
                break
            }
        }
        set inst [insert $driver_cell $net_name [list $load] $rx $ry htp_clk_${region}_feed]
        set load [get_pins [$inst getName]/A]
        lappend names [$inst getName]
    }
    say [format "%s: feed of %-10s %.0f um, %d repeaters" $clock $region [um $length] $count]
}

proc clock_tree::build {} {
    variable leaf_nets
    set leaf_nets {}
    floorplan
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        build_clock $clock
    }
    # The gates are placed legally and held there, since the tree builder
    # would otherwise move them towards its own branch points, some onto a
    # macro.
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_gate $inst]} {
            $inst setPlacementStatus FIRM
        }
    }

    # The tree builder makes the leaf levels below the gates and register
    # groups only.
    set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets [list [join $leaf_nets { }]]"
    say "[llength $leaf_nets] nets for the tree builder"
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

proc clock_tree::arrival {pin {min_max max}} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

# Cells for a pad of the given delay, as {cell delay ...}.
proc clock_tree::pad_chain {lag} {
    variable pad_cells
    lassign $pad_cells cell delay
    set chain {}
    for {set k 0} {$k < round($lag / $delay)} {incr k} {
        lappend chain $cell $delay
    }
    return $chain
}

# Bottom up from the root through every buffer and gate of the tree, the
# tree builder's included: the loads of each are padded to the latest of
# them, judged by the middle of each load's arrival range. Returns the
# range behind the cell, or nothing when no clock pin lies behind it.
proc clock_tree::balance_node {inst cap} {
    variable pad_threshold_ns
    variable pad_serial
    variable block
    set net [output_net $inst]
    if {$net eq "NULL"} {
        return ""
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_buffer $load] || [is_gate $load]} {
            set range [balance_node $load $cap]
            if {$range eq ""} {
                continue
            }
        } else {
            set a [arrival [get_pins [pin_name $iterm]]]
            if {$a eq ""} {
                continue
            }
            set range [list $a $a]
        }
        lappend loads [list $iterm {*}$range]
    }
    if {[llength $loads] == 0} {
        return ""
    }
    set target [tcl::mathfunc::max {*}[lmap load $loads {expr {([lindex $load 1] + [lindex $load 2]) / 2.0}}]]
    set target [expr {min($target, $cap)}]
    variable last_target $target
    set low  ""
    set high ""
    foreach load $loads {
        lassign $load iterm lo hi
        set middle [expr {($lo + $hi) / 2.0}]
        set lag [expr {$target - $middle}]
        if {$lag >= $pad_threshold_ns} {
            lassign [iterm_xy $iterm] x y
            set load_pin [get_pins [pin_name $iterm]]
            set net_name [[$iterm getNet] getName]
            set shift 0.0
            foreach {cell delay} [pad_chain $lag] {
                incr pad_serial
                set name htp_clkpad_$pad_serial
                insert_buffer -buffer_cell $cell -net $net_name -load_pins $load_pin \
                    -buffer_name $name -net_name ${name}_net -location [list [um $x] [um $y]]
                set net_name [[$iterm getNet] getName]
                set shift [expr {$shift + $delay}]
            }
            set lo [expr {$lo + $shift}]
            set hi [expr {$hi + $shift}]
        }
        if {$low eq "" || $lo < $low} {
            set low $lo
        }
        if {$high eq "" || $hi > $high} {
            set high $hi
        }
    }
    return [list $low $high]
}

proc clock_tree::report {tag} {
    sta::find_timing 1
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        set pins [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]]
        foreach {min_max corner} {max slow min fast} {
            set arrivals {}
            foreach pin $pins {
                set a [arrival $pin $min_max]
                if {$a ne ""} {
                    lappend arrivals $a
                }
            }
            if {[llength $arrivals] == 0} {
                say "$tag $clock: no clock pin has an arrival"
                continue
            }
            set low  [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathfunc::sum {*}$arrivals] / [llength $arrivals]}]
            say [format "%s %s %s: %d clock pins, arrival %.3f to %.3f ns, mean %.3f, skew %.3f ns" $tag $clock $corner \
                     [llength $arrivals] $low $high $mean [expr {$high - $low}]]
        }
    }
}

proc tcl::mathfunc::sum {args} {
    set total 0.0
    foreach value $args {
        set total [expr {$total + $value}]
    }
    return $total
}

proc clock_tree::balance {} {
    variable block
    variable pad_rounds
    variable pad_serial
    estimate_parasitics -placement
    report "tree builder"
    for {set round 1} {$round <= $pad_rounds} {incr round} {
        set before $pad_serial
        # A later round pads towards the first round's target of each
        # clock at most, so that a branch that overshot pulls no other up.
        foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
            if {[string match *htp_clk_root_* [$inst getName]]} {
                set root [$inst getName]
                if {![info exists caps($root)]} {
                    set caps($root) 1e9
                }
                balance_node $inst $caps($root)
                if {$round == 1} {
                    variable last_target
                    set caps($root) $last_target
                }
            }
        }
        detailed_placement
        estimate_parasitics -placement
        report "pad round $round ([expr {$pad_serial - $before}] pads)"
        if {$pad_serial == $before} {
            break
        }
    }

    # The gates were held where the build put them through the tree builder.
    foreach inst [$block getInsts] {
        if {[is_gate $inst] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
    }
}
