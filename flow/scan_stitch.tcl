# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Database, libraries and constraints
# ----------------------------------------------------------------------------

read_db $::env(SCAN_IN_ODB)

set block [ord::get_db_block]

# A run from the flow passes its slow-corner libraries. A run by hand takes
# the kit's slow corner and the project's view of the SRAMs in the database.
if {[info exists ::env(LIB_FILES)]} {
    set libraries $::env(LIB_FILES)
} else {
    set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[$master isBlock]} {
                lappend libraries build/kit/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
            }
        }
    }
}
foreach library $libraries {
    read_liberty $library
}

# The clocks must be known, so that repair leaves the clock nets to the tree.
if {[info exists ::env(HTP_FLOW_SDC)]} {
    read_sdc $::env(HTP_FLOW_SDC)
} else {
    read_sdc flow/htp_flow.sdc
}

if {[info exists ::env(DONT_USE_CELLS)]} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# ----------------------------------------------------------------------------
# Clock of every register
# ----------------------------------------------------------------------------

set ::clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set ::clock_roots      [dict create]

# Returns the input port behind a clock net and the number of inversions on
# the way, through buffers, inverters and clock gates only.
proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::clock_roots $start]} {
        return [dict get $::clock_roots $start]
    }

    set inversions 0
    set port       ""
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set port [$bterm getName]
            }
        }
        if {$port ne ""} {
            break
        }

        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "SCAN: clock net [$net getName] has no driver"
        }

        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        set cell   [get_lib_cells -quiet $master]
        set input  ""
        if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
            incr inversions [$cell is_inverter]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
        } elseif {$master in $::clock_gate_cells} {
            set input [$inst findITerm CLK]
        } else {
            error "SCAN: clock net [$net getName] is driven by [$inst getName] ($master),\
                   which is no buffer, inverter or clock gate"
        }

        set net [$input getNet]
        if {$net eq "NULL"} {
            error "SCAN: input [$input getName] of clock cell [$inst getName] is unconnected"
        }
    }
    if {$port eq ""} {
        error "SCAN: clock net $start does not reach a port within 64 cells"
    }

    dict set ::clock_roots $start [list $port $inversions]
    return [list $port $inversions]
}

# A synchronizer's first stage is the register of htp_sync or
# htp_reset_sync whose D does not come from a register of the same instance.
proc first_stage {inst} {
    set module [$inst getModule]
    if {$module eq "NULL" || ![regexp {^htp_(reset_)?sync($|\$)} [$module getName]]} {
        return 0
    }
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL"} {
        return 1
    }
    foreach iterm [$data getITerms] {
        set source [$iterm getInst]
        if {[$iterm isOutputSignal] && [$source getModule] eq $module
                && [[$source getMaster] findMTerm SCD] ne "NULL"} {
            return 0
        }
    }
    return 1
}

set clock_ports  {clk ring_clk}
set domain_flops [dict create clk {} ring_clk {}]
set first_stages 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $::clock_gate_cells} {
        continue
    }
    set clock_pin ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            set clock_pin [$mterm getName]
        }
    }
    if {$clock_pin eq ""} {
        continue
    }

    set name [$inst getName]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
        error "SCAN: register $name ([$master getName]) has no scan input"
    }
    foreach pin {SCD SCE} {
        if {[[$inst findITerm $pin] getNet] ne "NULL"} {
            error "SCAN: $pin of $name is already connected, so the database is stitched"
        }
    }

    set clock_net [[$inst findITerm $clock_pin] getNet]
    if {$clock_net eq "NULL"} {
        error "SCAN: clock pin of $name is unconnected"
    }
    lassign [clock_root $clock_net] port inversions
    if {$port ni $clock_ports} {
        error "SCAN: $name is clocked from port $port, which is neither clk nor ring_clk"
    }

    # Both clocks reach every register without inversion. A falling-edge
    # register would need its own place in the chain, so it stops the run.
    if {$inversions % 2} {
        error "SCAN: $name is clocked on the falling edge of $port"
    }

    set box   [$inst getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    set first [first_stage $inst]
    incr first_stages $first
    dict lappend domain_flops $port [list $name $x $y $first]
}

if {$first_stages == 0} {
    error "SCAN: no synchronizer found, so the database has lost its hierarchy"
}
puts [format "SCAN: %d registers on clk, %d on ring_clk, %d synchronizer first stages" \
    [llength [dict get $domain_flops clk]] [llength [dict get $domain_flops ring_clk]] $first_stages]

# ----------------------------------------------------------------------------
# Chains by placement
# ----------------------------------------------------------------------------

# Orders a group of registers as a U: the western half climbs north in rows
# and the eastern half comes back south, so the chain starts and ends at the
# group's south side. Each row runs in the opposite direction to the one
# before. The row pitch minimizes the length of a serpentine over the
# half's bounding box.
proc serpentine {flops} {
    set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set flops      [lsort -integer -index 1 [lsort -index 0 $flops]]
    set half       [expr {[llength $flops] / 2}]
    set order      {}

    foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] \
            direction {north south} {
        if {[llength $part] == 0} {
            continue
        }
        set xs    [lmap flop $part {lindex $flop 1}]
        set ys    [lmap flop $part {lindex $flop 2}]
        set y_min [tcl::mathfunc::min {*}$ys]
        set area  [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                         * ([tcl::mathfunc::max {*}$ys] - $y_min)}]
        set pitch [expr {max($row_height, sqrt(3.0 * $area / [llength $part]))}]

        set keyed {}
        foreach flop $part {
            set row [expr {int(([lindex $flop 2] - $y_min) / $pitch)}]
            set x   [lindex $flop 1]
            if {$row % 2} {
                set x [expr {-$x}]
            }
            if {$direction eq "south"} {
                set row [expr {-$row}]
            }
            lappend keyed [list $row $x $flop]
        }
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# Moves the last ordinary register to the end of the chain, so that no
# chain ends on a synchronizer's first stage.
proc end_on_ordinary {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![lindex $order $index 3]} {
            return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
    }
    error "SCAN: a chain holds only synchronizer first stages"
}

# Chains 0 to 6 split the clk registers into strips of equal count from
# west to east, so chain 0 lies nearest the scan ports. Chain 7 takes every
# ring_clk register.
set clk_chains 7
set clk_flops  [lsort -integer -index 1 [lsort -index 0 [dict get $domain_flops clk]]]
set total      [llength $clk_flops]
set chains     {}
set start      0
for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set length [expr {$total / $clk_chains + ($chain < $total % $clk_chains)}]
    set group  [lrange $clk_flops $start [expr {$start + $length - 1}]]
    lappend chains [list clk [end_on_ordinary [serpentine $group]]]
    incr start $length
}
lappend chains [list ring_clk [end_on_ordinary [serpentine [dict get $domain_flops ring_clk]]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set tie_cells     {sg13g2_tielo sg13g2_tiehi}

set chain 0
foreach entry $chains {
    lassign $entry clock order

    # Scan input through a buffer at the port, then Q to SCD down the chain
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set link    [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set buffer  [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$in_port getNet]
    [$buffer findITerm X] connect $link
    foreach flop $order {
        set inst [$block findInst [lindex $flop 0]]
        [$inst findITerm SCD] connect $link
        set q    [$inst findITerm Q]
        set link [$q getNet]
        if {$link eq "NULL"} {
            set link [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
            $q connect $link
        }
    }

    # Last register to the scan output through a buffer in place of the tie
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ni $tie_cells} {
            error "SCAN: scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $link
    [$buffer findITerm X] connect $out_net

    incr chain
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The tree hangs on the net behind the port's input buffer, beside the
# clock gates' test enables.
set enable_port   [$block findBTerm scan_en]
set enable_net    [$enable_port getNet]
set port_loads    [$enable_net getITerms]
set root_location [list [[$enable_port getBBox] xMin] [[$block getCoreArea] yMin]]
if {[llength $port_loads] == 1} {
    set port_buffer [[lindex $port_loads 0] getInst]
    set cell        [get_lib_cells -quiet [[$port_buffer getMaster] getName]]
    if {$cell ne "" && [$cell is_buffer]} {
        set root_location [$port_buffer getLocation]
        foreach iterm [$port_buffer getITerms] {
            if {[$iterm isOutputSignal]} {
                set enable_net [$iterm getNet]
            }
        }
    }
}

# Drives each group of 8 loads from one new buffer, placed at the group's
# middle load so that it stays off the macros. Returns the buffer inputs as
# the loads of the next level.
proc buffer_level {loads master prefix} {
    set block [ord::get_db_block]
    set next  {}
    for {set start 0} {$start < [llength $loads]} {incr start 8} {
        set group [lrange $loads $start [expr {$start + 7}]]
        set name  "${prefix}_[llength $next]"
        lassign [lindex $group [expr {[llength $group] / 2}]] - x y

        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net    [odb::dbNet_create $block $name]
        if {$buffer eq "NULL" || $net eq "NULL"} {
            error "SCAN: $name exists already"
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        foreach load $group {
            [lindex $load 0] connect $net
        }
        lappend next [list [$buffer findITerm A] $x $y]
    }
    return $next
}

# The library allows a fanout of 8. Each chain gets its own tree, built on
# groups of neighbours in chain order, and one buffer beside the port
# drives the eight chain roots. Left to repair, this net got a much deeper
# tree of the smallest buffer and missed the clock period.
set tree_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set roots        {}
set depth        0
set chain        0
foreach entry $chains {
    set loads {}
    foreach flop [lindex $entry 1] {
        set inst [$block findInst [lindex $flop 0]]
        lappend loads [list [$inst findITerm SCE] [lindex $flop 1] [lindex $flop 2]]
    }
    set level 1
    while {[llength $loads] > 1} {
        set master [[ord::get_db] findMaster [lindex $tree_masters [expr {min($level, 3) - 1}]]]
        set loads  [buffer_level $loads $master "scan_enable_${chain}_$level"]
        incr level
    }
    lappend roots [lindex $loads 0]
    set depth [expr {max($depth, $level - 1)}]
    incr chain
}

# Root beside the port
set master [[ord::get_db] findMaster sg13g2_buf_8]
set root   [odb::dbInst_create $block $master scan_enable_root_buffer]
set net    [odb::dbNet_create $block scan_enable_root]
$root setLocation {*}$root_location
$root setPlacementStatus PLACED
[$root findITerm A] connect $enable_net
[$root findITerm X] connect $net
foreach load $roots {
    [lindex $load 0] connect $net
}
puts "SCAN: scan enable tree of $depth levels below the root"

# ----------------------------------------------------------------------------
# Buffering and legalization
# ----------------------------------------------------------------------------

if {[info exists ::env(PLATFORM_DIR)]} {
    source $::env(PLATFORM_DIR)/setRC.tcl
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}
estimate_parasitics -placement

# Links between strips run far, and a Q net that had a fanout of 8 now
# has 9.
repair_design

set padding [expr {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)] ? $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) : 0}]
set_placement_padding -global -left $padding -right $padding
detailed_placement
check_placement -verbose

global_connect

write_db $::env(SCAN_OUT_ODB)

# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

set dbu [$block getDbUnitsPerMicron]

# Names are written as in the Verilog netlist, without the escapes of the
# database.
proc netlist_name {name} {
    return [string map {\\ {}} $name]
}

file mkdir [file dirname $::env(SCAN_REPORT)]
set report [open $::env(SCAN_REPORT) w]
puts $report "# ----------------------------------------------------------------------------"
puts $report "# [file tail $::env(SCAN_REPORT)] : scan chains of htp, from flow/scan_stitch.tcl"
puts $report "# ----------------------------------------------------------------------------"
puts $report ""
puts $report [format "# %-6s %-9s %-7s %-72s %s" chain clock length first last]

set chain 0
foreach entry $chains {
    lassign $entry clock order
    puts $report [format "chain %-2d %-9s %-7d %-72s %s" $chain $clock [llength $order] \
        [netlist_name [lindex $order 0 0]] [netlist_name [lindex $order end 0]]]
    incr chain
}

puts $report ""
puts $report "# chain position register, position 1 next to scan_in"
set chain 0
foreach entry $chains {
    lassign $entry clock order
    set position 1
    foreach flop $order {
        puts $report [format "flop %d %d %s" $chain $position [netlist_name [lindex $flop 0]]]
        incr position
    }
    incr chain
}
close $report

# Link length of each chain, from port to port between cell centres
set chain 0
foreach entry $chains {
    lassign $entry clock order
    set wire 0
    set box  [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set y    [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach flop $order {
        set box [[$block findInst [lindex $flop 0]] getBBox]
        set next_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set next_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
    }
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    incr wire [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    puts [format "SCAN: chain %d %-8s %5d registers, %8.0f um of links" \
        $chain $clock [llength $order] [expr {double($wire) / $dbu}]]
    incr chain
}
