# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed block, then fill
# ----------------------------------------------------------------------------
#
# Usage: openroad -no_init -exit flow/eco.tcl, from the repository root, with
# ECO_IN, ECO_SDC, ECO_OUT, ECO_FILLED and ECO_REPORT set (flow/Makefile).

proc fail {text} {
    puts "FAIL eco: $text"
    exit 1
}

foreach name {ECO_IN ECO_SDC ECO_OUT ECO_FILLED ECO_REPORT PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir build/kit/sg13g2_sram/lib
set shapes   {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

define_corners slow fast
foreach {corner cells srams} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
    read_liberty -corner $corner $cell_dir/sg13g2_stdcell_$cells.lib
    foreach shape $shapes {
        read_liberty -corner $corner $sram_dir/${shape}_$srams.lib
    }
}

read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------------

# One extraction serves both corners. Its capacitance is scaled by 1.12 at
# the slow corner and 0.88 at the fast one, the spread that sign-off's own
# corner extraction applies, so that repair sees the same loads.
proc extract_corners {tag} {
    upvar #0 platform platform
    set spef $::env(ECO_REPORT)/eco_$tag.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $spef r]
        set target [open $spef.$corner w]
        while {[gets $source line] >= 0} {
            if {[string match {\*C_UNIT *} $line]} {
                set line "*C_UNIT $scale PF"
            }
            puts $target $line
        }
        close $source
        close $target
        read_spef -corner $corner $spef.$corner
    }
}

proc timing_summary {tag} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    set hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
    set setup_count [sta::endpoint_violation_count max]
    set hold_count  [sta::endpoint_violation_count min]
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set electrical [utl::redirectStringEnd]
    set drv 0
    foreach line [split $electrical \n] {
        if {[string match *VIOLATED* $line]} {
            incr drv
        }
    }
    puts [format "ECO %-6s setup %8.3f ns (%d endpoints)  hold %8.3f ns (%d endpoints)  electrical %d pins" \
              $tag $setup $setup_count $hold $hold_count $drv]
    return [list $setup $hold $drv]
}

define_process_corner -ext_model_index 0 X
extract_corners before
lassign [timing_summary before] setup hold drv

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair aims at the flow's margins (config.mk), because the extraction
# here reads about 25 ps from sign-off's on this kit, and at 0 the last
# endpoints came back at sign-off.
set setup_margin $::env(SETUP_SLACK_MARGIN)
set hold_margin  $::env(HOLD_SLACK_MARGIN)

# Register clock pins over 0.2 ns of slew at the slow corner. The SRAMs'
# clock pins are left to the tree, since a buffer there would delay the
# read path, which binds. The slow
# corner's slew runs about 1.5 times the typical one's, where the limit is
# 150 ps.
set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew >= 0.200} {
        lappend slow_clock_pins $pin
    }
}
puts "ECO: [llength $slow_clock_pins] register clock pins over 0.2 ns of slew"

if {$setup >= $setup_margin && $hold >= $hold_margin && $drv == 0 && [llength $slow_clock_pins] == 0} {
    # The extraction above has dropped the wires' patches, so the routed
    # database is copied and filled in a session of its own.
    puts "ECO: nothing to repair"
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    set script [open $::env(ECO_REPORT)/eco_fill.tcl w]
    puts $script "read_db $::env(ECO_OUT)"
    puts $script "filler_placement {$::env(FILL_CELLS)}"
    puts $script "check_placement"
    puts $script "global_connect"
    puts $script "write_db $::env(ECO_FILLED)"
    close $script
    exec openroad -no_init -exit $::env(ECO_REPORT)/eco_fill.tcl >@ stdout 2>@ stderr
    exit 0
} else {
    # Cells as they stand before repair, to find the nets that change.
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    # The global router keeps no settings in the database: the flow's layers
    # and capacities come first, as the global route stage set them.
    source flow/fastroute.tcl
    source flow/global_route_pre.tcl
    global_route -start_incremental
    repair_design

    # Slow clock pins, by net. repair_design leaves clock nets alone. A
    # sg13g2_buf_4 leaf with slow pins becomes a sg13g2_buf_8, and a pin
    # over 300 um from its driver gets a buffer halfway along the wire (run
    # r22: u_lattice_banks/ring_owns, 234 ps at the typical corner, hangs
    # 450 um from its branch buffer).
    set slow_nets [dict create]
    foreach pin $slow_clock_pins {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend slow_nets [[$iterm getNet] getName] $pin
    }
    set clock_buffers 0
    set clock_resized 0
    dict for {name pins} $slow_nets {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] dx dy
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] sx sy
            if {abs($sx - $dx) + abs($sy - $dy) <= 300000} {
                continue
            }
            set location [list [expr {($dx + $sx) / 2000.0}] [expr {($dy + $sy) / 2000.0}]]
            insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $pin \
                -buffer_name eco_clock_buffer_$clock_buffers -net_name eco_clock_net_$clock_buffers \
                -location $location
            puts [format "ECO: clock buffer for %s at (%.1f, %.1f)" [get_full_name $pin] {*}$location]
            incr clock_buffers
        }
        if {[[$driver getMaster] getName] eq "sg13g2_buf_4"} {
            replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells */sg13g2_buf_8] 0]
            puts "ECO: [$driver getName] resized to sg13g2_buf_8 for [llength $pins] clock pins"
            incr clock_resized
        }
    }
    puts "ECO: $clock_buffers clock buffers inserted, $clock_resized clock buffers resized"
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin

    # Only new and resized cells may move, so that the routes of the rest
    # stay valid.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Every net on a new, resized or moved cell is routed again.
    set dirty [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set dirty [$net getName] $net
            }
        }
    }
    dict for {name net} $dirty {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "ECO: [dict size $dirty] nets changed"

    global_route -end_incremental

    # The router, given the routed block with only the changed nets' wires
    # removed, met some 490,000 violations in its first pass (run r22's
    # routed database), and with the wires into the macros' and the block's
    # pins kept it had stopped with DRT-1010 (run r19). Every wire is
    # therefore removed and the block routed again from the guides, which
    # global route has kept for the nets that did not change.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set route_args [list -output_drc $::env(ECO_REPORT)/5_2_eco_drc.rpt -verbose 1 \
                        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    detailed_route {*}$route_args

    # New nets can break the antenna rule: diodes and the router again, at
    # most three rounds, as the route stage does.
    set antenna_nets [check_antennas]
    for {set round 0} {$round < 3 && $antenna_nets > 0} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
        set antenna_nets [check_antennas]
    }

    # Violations left here are sign-off's to report, so the stage goes on.
    set drc_count [detailed_route_num_drvs]
    puts "ECO: router violations $drc_count, antenna nets $antenna_nets"
    write_db $::env(ECO_OUT)
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_FILLED)

# Extraction drops the router's patches (min-area fills) from the wires, so
# it comes after the last database is written (run r25's sign-off found
# 9,816 min-area faults where the filled database had been written after it).
if {[info exists before]} {
    extract_corners after
    timing_summary after
}
