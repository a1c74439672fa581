# ----------------------------------------------------------------------------
# eco.tcl : timing repair on the routed block, then fill
# ----------------------------------------------------------------------------
#
# Usage: openroad -no_init -exit flow/eco.tcl, from the repository root, with
# ECO_IN, ECO_SDC, ECO_OUT and ECO_REPORT set (flow/Makefile). ECO_FILLED,
# if set, names the filled database that the stage writes as well. ECO_TAG
# names the round in the log and the report files (default eco).
#
# ECO_TRIAL=1 stops after repair and placement, reads the repaired timing on
# the extraction plus global-route estimates of the changed nets, and writes
# no database: a way to judge a change to this script in a quarter of an hour
# instead of a full route.

proc fail {text} {
    puts "FAIL eco: $text"
    exit 1
}

foreach name {ECO_IN ECO_SDC ECO_OUT ECO_REPORT PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set filled ""
if {[info exists ::env(ECO_FILLED)]} {
    set filled $::env(ECO_FILLED)
}
set tag eco
if {[info exists ::env(ECO_TAG)] && $::env(ECO_TAG) ne ""} {
    set tag $::env(ECO_TAG)
}
set trial [expr {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) eq "1"}]

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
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
# corner extraction applies, so that repair sees the same loads. Before
# repair the block is extracted in a session of its own: extraction in
# this session alters the wires that it reads, and the router then
# refuses the wires that this stage keeps (DRT-1010, record r31).
proc extract_corners {when} {
    upvar #0 platform platform tag tag
    set spef $::env(ECO_REPORT)/${tag}_$when.spef
    if {$when eq "before"} {
        set script [open $::env(ECO_REPORT)/${tag}_extract.tcl w]
        puts $script "read_db $::env(ECO_IN)"
        puts $script "define_process_corner -ext_model_index 0 X"
        puts $script "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
        puts $script "write_spef $spef"
        close $script
        file delete $spef
        exec openroad -no_init -exit $::env(ECO_REPORT)/${tag}_extract.tcl >@ stdout 2>@ stderr
        if {![file isfile $spef]} {
            fail "the extraction of $::env(ECO_IN) wrote no $spef"
        }
    } else {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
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
    return $spef
}

proc timing_summary {when} {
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
            if {$drv <= 40} {
                puts "ECO $when electrical: [string trim $line]"
            }
        }
    }
    puts [format "ECO %-6s setup %8.3f ns (%d endpoints)  hold %8.3f ns (%d endpoints)  electrical %d pins" \
              $when $setup $setup_count $hold $hold_count $drv]
    return [list $setup $hold $drv]
}

define_process_corner -ext_model_index 0 X
set spef_before [extract_corners before]
lassign [timing_summary before] setup hold drv

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Repair aims at the stage's margins (config.mk), which cover the change
# of load once the block is routed again. Slew and capacitance keep 10% in
# hand, since the nets that repair changes are timed on estimates until
# then.
set setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
set hold_margin  $::env(ECO_HOLD_SLACK_MARGIN)
set design_margin 10

# Clock pins over 0.2 ns of slew at the slow corner, registers and SRAMs
# alike. The slow corner's slew runs about 1.5 times the typical one's,
# where the limit is 150 ps (design review, finding R31), and an SRAM's
# clock-to-output delay grows with its clock slew (finding R30). Only pins
# that the clock step below can mend count: those on a sg13g2_buf_4 leaf,
# and registers over 300 um from their driver. A gate's own output or a
# sg13g2_buf_8 leaf is left as it is and reported.
proc slow_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < 0.200} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set sink  [$iterm getInst]
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [$driver getLocation] dx dy
        lassign [$sink getLocation] sx sy
        if {[[$driver getMaster] getName] eq "sg13g2_buf_4" ||
            (![[$sink getMaster] isBlock] && abs($sx - $dx) + abs($sy - $dy) > 300000)} {
            lappend pins $pin
        } else {
            puts [format "ECO: clock pin %s at %.3f ns of slew at slow, driven by %s, left" \
                      [get_full_name $pin] $slew [[$driver getMaster] getName]]
        }
    }
    return $pins
}
set slow_clock_pins [slow_clock_pins]
puts "ECO: [llength $slow_clock_pins] clock pins over 0.2 ns of slew that the clock step mends"

# A constant that synthesis left behind a module's edge: an inverter or
# buffer fed by a tie cell. Timing sees a constant and repair_design leaves
# the net alone, but sign-off times its slew (run r26: the inverter of a
# sg13g2_tielo drives 95 inputs in u_threshold_matrix at 3.9 ns).
proc constant_drivers {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^sg13g2_(inv|buf)_} $master]} {
            continue
        }
        set in  NULL
        set out NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set in [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                set out [$iterm getNet]
            }
        }
        if {$in eq "NULL" || $out eq "NULL" || [$out getITermCount] <= 9} {
            continue
        }
        foreach iterm [$in getITerms] {
            set tie [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal] && $tie in {sg13g2_tielo sg13g2_tiehi}} {
                set high [expr {($tie eq "sg13g2_tiehi") != [string match *inv* $master]}]
                lappend found [list $inst $out $high]
            }
        }
    }
    return $found
}

# Each such net is driven from tie cells instead, one for every eight loads
# (the Liberty fanout limit), taken in order of their place.
proc split_constant {block inst net high} {
    set db [ord::get_db]
    set master [$db findMaster [expr {$high ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set port   [expr {$high ? "L_HI" : "L_LO"}]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set name  [$inst getName]
    set label [string map {/ _} $name]
    set ties 0
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set sx 0
        set sy 0
        foreach load $group {
            incr sx [lindex $load 0]
            incr sy [lindex $load 1]
        }
        set tie [odb::dbInst_create $block $master eco_tie_${ties}_$label]
        $tie setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
        $tie setPlacementStatus PLACED
        set tie_net [odb::dbNet_create $block eco_tie_net_${ties}_$label]
        [$tie findITerm $port] connect $tie_net
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $tie_net
        }
        incr ties
    }
    puts "ECO: $name ([[$inst getMaster] getName]) drove [llength $loads] inputs with a constant, now $ties tie cells"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set constants [constant_drivers $block]

if {$setup >= $setup_margin && $hold >= $hold_margin && $drv == 0 && [llength $slow_clock_pins] == 0 &&
    [llength $constants] == 0} {
    # The extraction above has dropped the wires' patches, so the routed
    # database is copied, and filled if asked, in a session of its own.
    puts "ECO: nothing to repair"
    if {$trial} {
        exit 0
    }
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    if {$filled ne ""} {
        set script [open $::env(ECO_REPORT)/${tag}_fill.tcl w]
        puts $script "read_db $::env(ECO_OUT)"
        puts $script "filler_placement {$::env(FILL_CELLS)}"
        puts $script "check_placement"
        puts $script "global_connect"
        puts $script "write_db $filled"
        close $script
        exec openroad -no_init -exit $::env(ECO_REPORT)/${tag}_fill.tcl >@ stdout 2>@ stderr
    }
    exit 0
}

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

# The constants' tie cells come first, so that the estimates below cover
# their nets.
foreach found $constants {
    split_constant $block {*}$found
}

# Repair reads the extraction for the nets that stay as they are, and
# placement estimates (Steiner trees on the layers' fitted resistance and
# capacitance, flow/layer_rc.tcl) for those it makes or changes. Without
# the estimates (run r25) a new net carried no wire at all: a repeater
# placed 300 um from its o21ai_1 driver looked free, met the path at +0.05
# ns, and after routing its wire cost 1.2 ns (run r26, u_curve_black/_1073_).
# Global-route estimates are not at hand: the incremental router starts
# from the stored guides and holds no routes to estimate from (EST-0005).
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $spef_before.$corner
}

# The clock tree is padded on the routed block's extraction at both
# corners before any repair (flow/clock_tree.tcl), since a branch's
# detailed routes can differ from the global routes it was padded on.
source flow/clock_tree.tcl

# Only the first round pads a load past the latest one
set clock_pads [clock_tree::balance_extracted htp_clkpad_$tag [expr {$tag eq "eco_1"}]]
puts "ECO: $clock_pads clock tree pads"

repair_design -slew_margin $design_margin -cap_margin $design_margin

# What repair_design leaves: a weak driver under a wire across the lattice
# block, where no site lies between its ends (run r27's first round: three
# sg13g2_o21ai_1 address drivers 400 um below their repeaters at 2.7 ns),
# and SRAM pins with their own limits (A_DIN and A_MEN at 0.60 ns of slew,
# A_DOUT at 64 fF). A driver over its limit gets a sg13g2_buf_8 next to it
# for all its loads, then an input still over its limit gets a
# sg13g2_buf_4 next to it for itself alone.
proc electrical_pins {} {
    utl::redirectStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::redirectStringEnd]
    set names {}
    foreach line [split $text \n] {
        if {[string match *VIOLATED* $line] && [lindex $line 0] ni $names} {
            lappend names [lindex $line 0]
        }
    }
    return $names
}

proc pin_location {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

set electrical_buffers 0
foreach direction {output input} {
    foreach name [electrical_pins] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1 || [get_property $pin direction] ne $direction} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {$direction eq "output"} {
            set cell  sg13g2_buf_8
            set loads [get_pins -of_objects $net -filter "direction == input"]
        } else {
            set cell  sg13g2_buf_4
            set loads $pin
        }
        set location [pin_location $pin]
        insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
            -buffer_name eco_drive_buffer_$electrical_buffers -net_name eco_drive_net_$electrical_buffers
        puts [format "ECO: %s for %s %s at (%.1f, %.1f)" $cell $direction $name {*}$location]
        incr electrical_buffers
    }
}
puts "ECO: $electrical_buffers buffers for pins that repair_design left over their limits"

# Slow clock pins, by net. repair_design leaves clock nets alone. A
# sg13g2_buf_4 leaf with slow pins becomes a sg13g2_buf_8, and a register
# pin over 300 um from its driver gets its own sg13g2_buf_4 20 um from the
# register towards the driver (run r22: u_lattice_banks/ring_owns, 234 ps
# at the typical corner, hangs 450 um from its branch buffer). A buffer
# half-way along had fallen on a macro (design review, finding R29). The
# 20 um point is not tested against macros (finding R39). An SRAM's clock
# pin lies next to its leaf and gets the resize only.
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
        set sink [[sta::sta_to_db_pin $pin] getInst]
        if {[[$sink getMaster] isBlock]} {
            continue
        }
        lassign [$sink getLocation] sx sy
        set distance [expr {abs($sx - $dx) + abs($sy - $dy)}]
        if {$distance <= 300000} {
            continue
        }
        set step [expr {20000.0 / $distance}]
        set location [list [expr {($sx + ($dx - $sx) * $step) / 1000.0}] \
                          [expr {($sy + ($dy - $sy) * $step) / 1000.0}]]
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
# No buffer removal here: removing a buffer joins its two nets, and the
# incremental global router then merges their stored guides. On run r42's
# routed block the merge stopped the round at the repair's first move
# (UnbufferMove, [ERROR GRT-0703] No segment was found in the routing that
# connects to the pin position), on the run's own copy and again on a copy
# of its routed database (record r40). Sizing, swaps, cloning and new
# buffers split nets and need no merge.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin

# The repaired timing as repair saw it, and the clock pins of the step.
timing_summary repaired
foreach pin $slow_clock_pins {
    puts [format "ECO: clock pin %s at %.3f ns of slew at slow" [get_full_name $pin] [get_property $pin slew_max]]
}
if {$trial} {
    puts "ECO: trial, no database written"
    exit 0
}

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

# Every other wire is removed and the block routed again from the guides,
# which global route has kept for the nets that did not change. Given the
# routed block with only the changed nets' wires removed, the router met
# some 490,000 violations in its first pass (run r22's routed database).
# Keeping the unchanged clock nets' wires, or every unchanged net's, left
# kept wires open at some of their pins (record r40).
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set route_args [list -output_drc $::env(ECO_REPORT)/5_2_${tag}_drc.rpt -verbose 1 \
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

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

if {$filled ne ""} {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
    write_db $filled
}

# Extraction drops the router's patches (min-area fills) from the wires, so
# it comes after the last database is written (run r25's sign-off found
# 9,816 min-area faults where the filled database had been written after it).
extract_corners after
timing_summary after
foreach pin [slow_clock_pins] {
    puts [format "ECO: clock pin %s at %.3f ns of slew at slow after routing" [get_full_name $pin] [get_property $pin slew_max]]
}
