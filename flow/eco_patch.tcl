# ----------------------------------------------------------------------------
# eco_patch.tcl : electrical, setup and hold patch on the routed block, then fill
# ----------------------------------------------------------------------------
#
# Usage: openroad -no_init -exit flow/eco_patch.tcl, from the repository root,
# with PATCH_IN, PATCH_SPEF, PATCH_SDC, PATCH_DRC, PATCH_TAG, PATCH_OUT,
# PATCH_FILLED and PATCH_REPORT set (flow/Makefile). One call is one round;
# flow/Makefile calls up to three, each on the one before's database,
# extraction and router report, and stops after a round with nothing to
# patch. A round that patches extracts its result as
# PATCH_REPORT/eco_PATCH_TAG_after.spef.CORNER.

proc fail {text} {
    puts "FAIL eco_patch: $text"
    exit 1
}

foreach name {PATCH_IN PATCH_SPEF PATCH_SDC PATCH_DRC PATCH_TAG PATCH_OUT PATCH_FILLED PATCH_REPORT HOLD_SLACK_MARGIN
              PATCH_SETUP_SLACK_MARGIN PATCH_CLOCK_WINDOW PATCH_BALANCE PYTHON_EXE PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach corner {slow fast} {
    if {![file isfile $::env(PATCH_SPEF).$corner]} {
        fail "no extraction $::env(PATCH_SPEF).$corner"
    }
}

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

read_db $::env(PATCH_IN)
read_sdc $::env(PATCH_SDC)
set_propagated_clock [all_clocks]
source flow/layer_rc.tcl
set block [ord::get_db_block]

# The extraction of the ECO stage's last round, written from this same
# database. Extracting here would drop the router's patches from every
# wire, and the router would then meet them all again (run r25's first
# pass, about 490,000 violations, where only the changed nets had been
# unrouted).
# Its capacitance is read 3% heavier, because sign-off's extraction with
# the kit's rules can read a net heavier than the stage's: run r34's
# u_config_regs/fanout2650 (sg13g2_buf_1) passed here and reached 300.1 fF
# against 300 in sign-off.
# Nets that the patch makes or changes are timed on placement estimates,
# the rest on the extraction.
# Nets named in skip are left out, so they keep their placement estimate.
proc read_judged_spef {skip} {
    set skipped [dict create]
    foreach name $skip {
        dict set skipped $name 1
    }
    foreach corner {slow fast} {
        set source [open $::env(PATCH_SPEF).$corner r]
        set judged $::env(PATCH_REPORT)/$::env(PATCH_TAG)_judged.spef.$corner
        set target [open $judged w]
        set indices [dict create]
        set dropping 0
        while {[gets $source line] >= 0} {
            if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)} $line -> scale unit]} {
                set line "*C_UNIT [expr {$scale * 1.03}] $unit"
            } elseif {[dict size $skipped] > 0} {
                if {[regexp {^\*([0-9]+) (\S+)$} $line -> index name]
                        && [dict exists $skipped [string map {\\ {}} $name]]} {
                    dict set indices "*$index" 1
                } elseif {[regexp {^\*D_NET (\S+)} $line -> index]} {
                    set dropping [dict exists $indices $index]
                } elseif {$dropping && $line eq "*END"} {
                    set dropping 0
                    continue
                }
                if {$dropping} {
                    continue
                }
            }
            puts $target $line
        }
        close $source
        close $target
        read_spef -corner $corner $judged
        file delete $judged
    }
}

estimate_parasitics -placement
read_judged_spef {}

# ----------------------------------------------------------------------------
# Pins over their limits
# ----------------------------------------------------------------------------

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

# Clock drivers over the fanout limit of 8, repair leaves clock nets alone.
# The timer counts the router's antenna diodes as loads; they are no
# logical fanout (sign-off counts them as capacitance, which the slew and
# capacitance limits hold), so a driver is split only when its other loads
# pass the limit. Run r37 split the top driver htp_clk_open_l5 for 12
# loads, of which 4 were diodes behind pads, and its latest clock pin
# moved from 4.321 to 4.749 ns at slow.
proc logical_fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr count
        }
    }
    return $count
}

proc clock_fanout_pins {} {
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    utl::redirectStringBegin
    report_check_types -max_fanout -violators
    set text [utl::redirectStringEnd]
    set names {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || ![dict exists $clock_nets [$net getName]]} {
            continue
        }
        set limit [lindex $line 1]
        if {![string is double -strict $limit]} {
            fail "unparsed fanout line: $line"
        }
        if {[logical_fanout $net] > $limit} {
            lappend names [lindex $line 0]
        }
    }
    return $names
}

# Nets that the last ECO round's router left in violation are routed again
# from new guides (run r37: lattice_write_data[30] shorted to the supply
# pins of a lattice SRAM on Metal4 through both rounds' 20 passes).
proc violation_nets {report block} {
    set nets [dict create]
    if {![file exists $report]} {
        return {}
    }
    set file [open $report r]
    while {[gets $file line] >= 0} {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets $name $net
            }
        }
    }
    close $file
    return [dict values $nets]
}

# ----------------------------------------------------------------------------
# Clock balance on the kept routes
# ----------------------------------------------------------------------------

# The ECO rounds pad the tree on their own extraction and then route every
# net again, clock nets included, which moves the arrivals that they padded
# to (run r43: 0.299 ns of clk spread as padded in the first round, 0.705
# ns once routed, derated, at slow). The patch routes only the nets that it
# changes, so it balances clk once more on the routed extraction: the tree
# as the timer reads it goes to flow/clock_balance.py, which picks pads to
# take out (those nearest a late subtree's load) and pads to add (in front
# of an early subtree) so that every subtree's middle comes to one target
# within PATCH_CLOCK_WINDOW (slow and fast, ns, derated), and the edits
# are made here before any repair. ring_clk is within its budget and is
# left as it is.
source flow/clock_tree.tcl

# Each node is named by its clock input pin.
proc dump_clock_tree {clock path} {
    set bterm [clock_tree::clock_source_net $clock]
    set file [open $path w]
    puts $file "# clock $clock of $::env(PATCH_IN): name kind parent slow fast (written by flow/eco_patch.tcl)"
    puts $file "[$bterm getName] root - 0 0"
    set stack [list [list [$bterm getNet] [$bterm getName]]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net parent
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[clock_tree::is_diode $inst]} {
                continue
            }
            set name [clock_tree::pin_name $iterm]
            set pin [get_pins $name]
            set slow [clock_tree::arrival $pin max]
            set fast [clock_tree::arrival $pin min]
            if {$slow eq "" || $fast eq ""} {
                fail "clock pin $name has no arrival"
            }
            if {[clock_tree::is_buffer $inst] || [clock_tree::is_gate $inst]} {
                set out [clock_tree::output_net $inst]
                set kind cell
                if {[string match *htp_clkpad* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_buf_2" &&
                    $out ne "NULL" && [logical_fanout $out] == 1} {
                    set kind pad
                }
                if {$out ne "NULL"} {
                    lappend stack [list $out $name]
                }
            } else {
                set kind sink
            }
            puts $file [format "%s %s %s %.4f %.4f" $name $kind $parent $slow $fast]
        }
    }
    close $file
}

set tree  $::env(PATCH_REPORT)/$::env(PATCH_TAG)_clk_tree.txt
set edits $::env(PATCH_REPORT)/$::env(PATCH_TAG)_clk_edits.txt
clock_tree::report "patch before"
dump_clock_tree clk $tree

# The last round only reads the tree, because no later round would read
# what its edits did once routed.
if {$::env(PATCH_BALANCE) eq "1"} {
    lassign $::env(PATCH_CLOCK_WINDOW) window_slow window_fast
    if {[catch {exec $::env(PYTHON_EXE) flow/clock_balance.py $tree $edits --window-slow $window_slow \
                    --window-fast $window_fast} text]} {
        fail "flow/clock_balance.py: $text"
    }
    puts "PATCH: $text"
} else {
    set file [open $edits w]
    puts $file "# last patch round: no clock balance"
    close $file
    puts "PATCH: last round, clock tree read only"
}
set balance_edits {}
set file [open $edits r]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(remove) (\S+)$} $line -> kind pin] && ![regexp {^(pad) (\S+) ([0-9]+)$} $line -> kind pin count]} {
        fail "unparsed edit: $line"
    }
    lappend balance_edits [expr {$kind eq "pad" ? [list $kind $pin $count] : [list $kind $pin]}]
}
close $file
puts "PATCH: [llength $balance_edits] clock balance edits"

set violators [electrical_pins]
set fanout_violators [clock_fanout_pins]
set drc_nets [violation_nets $::env(PATCH_DRC) $block]
puts "PATCH: [llength $violators] pins over their slew or capacitance limit"
puts "PATCH: [llength $fanout_violators] clock drivers over their fanout limit"
puts "PATCH: [llength $drc_nets] nets left in violation by the last round's router"
set setup_before [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_miss [expr {$setup_before < 0}]
puts [format "PATCH: setup %.3f ns before the edit" $setup_before]
set patched [expr {[llength $violators] + [llength $fanout_violators] + [llength $drc_nets] + $setup_miss +
                    [llength $balance_edits] > 0}]
if {!$patched} {
    file copy -force $::env(PATCH_IN) $::env(PATCH_OUT)
} else {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    source flow/fastroute.tcl
    source flow/global_route_pre.tcl

    global_route -start_incremental

    # Clock balance edits. A pad taken out hands its loads to its input net,
    # which is routed again; new pads go next to the pin that they feed.
    # The pads come out first, straight in the database, and the parasitics
    # are then estimated and read again without the nets they changed,
    # because the resizer refuses to edit after database changes that the
    # estimator has not seen (EST-0104, patch round 1 of run r46).
    set balance_nets {}
    set removed_nets {}
    set removed 0
    set added 0
    foreach edit $balance_edits {
        if {[lindex $edit 0] ne "remove"} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins [lindex $edit 1]]]
        set inst [$iterm getInst]
        if {![string match *htp_clkpad* [$inst getName]] || [[$inst getMaster] getName] ne "sg13g2_buf_2"} {
            fail "edit takes out [$inst getName], which is no pad"
        }
        set in_net [$iterm getNet]
        set out_net [clock_tree::output_net $inst]
        foreach load [$out_net getITerms] {
            if {[$load getInst] ne $inst} {
                $load disconnect
                $load connect $in_net
            }
        }
        lappend removed_nets [$out_net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        lappend balance_nets [$in_net getName]
        incr removed
    }
    if {$removed > 0} {
        estimate_parasitics -placement
        read_judged_spef [concat $balance_nets $removed_nets]
    }
    foreach edit $balance_edits {
        if {[lindex $edit 0] ne "pad"} {
            continue
        }
        set iterm [sta::sta_to_db_pin [get_pins [lindex $edit 1]]]
        lassign [clock_tree::iterm_xy $iterm] x y
        set pin [get_pins [lindex $edit 1]]
        for {set k 0} {$k < [lindex $edit 2]} {incr k} {
            set name htp_clkpad_$::env(PATCH_TAG)_$added
            insert_buffer -buffer_cell sg13g2_buf_2 -net [[$iterm getNet] getName] -load_pins $pin \
                -buffer_name $name -net_name ${name}_net -location [list [clock_tree::um $x] [clock_tree::um $y]]
            incr added
        }
    }
    puts "PATCH: clock balance took out $removed pads and added $added"

    # A driver over its limit gets a sg13g2_buf_8 beside it for all its
    # loads. An input over its limit whose driver was not buffered gets a
    # sg13g2_buf_4 beside it for itself alone.
    set buffered_loads {}
    set count 0
    foreach direction {output input} {
        foreach name $violators {
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1 || [get_property $pin direction] ne $direction} {
                continue
            }
            if {$name in $buffered_loads} {
                puts "PATCH: $name left, its driver is buffered"
                continue
            }
            set net [get_nets -of_objects $pin]
            if {$direction eq "output"} {
                set cell  sg13g2_buf_8
                set loads [get_pins -of_objects $net -filter "direction == input"]
                foreach load $loads {
                    lappend buffered_loads [get_full_name $load]
                }
            } else {
                set cell  sg13g2_buf_4
                set loads $pin
            }
            set location [pin_location $pin]
            insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location $location \
                -buffer_name eco_patch_buffer_$count -net_name eco_patch_net_$count
            puts [format "PATCH: %s for %s %s at (%.1f, %.1f)" $cell $direction $name {*}$location]
            incr count
        }
    }

    # A clock driver over its fanout limit gets a copy beside it on the same
    # input, which takes the western or southern half of its sinks (along
    # their longer spread) and the diodes nearer that half. Both halves
    # keep the driver's cell and input, so their delays stay close.
    set split_nets {}
    foreach name $fanout_violators {
        set driver_iterm [sta::sta_to_db_pin [get_pins $name]]
        set driver [$driver_iterm getInst]
        set out_net [$driver_iterm getNet]
        set in_net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set in_net [$iterm getNet]
                set in_name [[$iterm getMTerm] getName]
            }
        }
        set sinks {}
        set diodes {}
        foreach iterm [$out_net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] ok x y
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                lappend diodes [list $iterm $x $y]
            } else {
                lappend sinks [list $iterm $x $y]
            }
        }
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sinks [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sinks] / 2}]
        set moved [lrange $sinks 0 [expr {$half - 1}]]
        set kept  [lrange $sinks $half end]
        set copy [odb::dbInst_create $block [$driver getMaster] htp_clk_fanout_split_$count]
        lassign [$driver getLocation] dx dy
        $copy setLocation $dx $dy
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block htp_clk_fanout_net_$count]
        $copy_net setSigType [$out_net getSigType]
        [$copy findITerm $in_name] connect $in_net
        foreach iterm [$copy getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $copy_net
            }
        }
        foreach diode $diodes {
            lassign $diode iterm x y
            set near_moved [tcl::mathfunc::min {*}[lmap sink $moved {expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}}]]
            set near_kept  [tcl::mathfunc::min {*}[lmap sink $kept {expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}}]]
            if {$near_moved < $near_kept} {
                lappend moved $diode
            }
        }
        foreach load $moved {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        lappend split_nets $out_net $in_net
        puts [format "PATCH: %s copied for %d of its %d loads" $name [llength $moved] [expr {[llength $sinks] + [llength $diodes]}]]
        incr count
    }

    # Setup that the last ECO round missed once routed. That round repairs
    # on placement estimates for the nets it changes and then routes every
    # net again, clock nets and their new pads included, so its routed
    # slack can fall short of its own reading (run r43: +0.304 ns as the
    # second round repaired, -0.490 ns at slow here and in sign-off, on 21
    # endpoints behind u_curve_yellow/fanout1917, a sg13g2_buf_2 whose 8
    # loads span 520 um). Repair reads the extraction for the nets that
    # stay and placement estimates for those it makes or changes, without
    # buffer removal (flow/eco.tcl), and the changed nets alone are routed
    # again below. The reading after the patch's route is printed at the
    # end of this script.
    set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
    puts [format "PATCH: setup %.3f ns after the edit" $setup]
    if {$setup < 0} {
        repair_timing -setup -setup_margin $::env(PATCH_SETUP_SLACK_MARGIN) -repair_tns 100 \
            -skip_buffer_removal
        puts [format "PATCH: setup %.3f ns after its repair" [expr {[sta::worst_slack_cmd max] * 1e9}]]
    }

    # A buffer on a slow driver shortens the paths behind it, so hold is
    # repaired after the edit (run r38: the sg13g2_buf_8 on
    # u_config_regs/lattice_write_data[30] took the lattice SRAMs' A_DIN[30]
    # from a pass to -0.303 ns of hold at slow in sign-off).
    set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    puts [format "PATCH: hold %.3f ns after the edit" $hold]
    if {$hold < $::env(HOLD_SLACK_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
        puts [format "PATCH: hold %.3f ns after its repair" [expr {[sta::worst_slack_cmd min] * 1e9}]]
    }

    # Only new and resized cells may move (a resized cell overlapped its
    # neighbours when held in place: trial on run r43's database).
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

    # Unroute the nets of new or changed cells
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
    foreach net [concat $split_nets $drc_nets] {
        dict set dirty [$net getName] $net
    }
    # A net that took a removed pad's loads may have lost its own driver
    # pad later in the list, so the nets are found by name.
    foreach name $balance_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set dirty $name $net
        }
    }
    dict for {name net} $dirty {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "PATCH: [dict size $dirty] nets routed again"

    global_route -end_incremental

    set route_args [list -output_drc $::env(PATCH_REPORT)/5_2_eco_$::env(PATCH_TAG)_drc.rpt -verbose 1 \
                        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
    detailed_route {*}$route_args
    set antenna_nets [check_antennas]
    for {set round 0} {$round < 3 && $antenna_nets > 0} {incr round} {
        repair_antennas
        detailed_route {*}$route_args
        set antenna_nets [check_antennas]
    }
    puts "PATCH: router violations [detailed_route_num_drvs], antenna nets $antenna_nets"
    write_db $::env(PATCH_OUT)
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# The patched database is filled in a session of its own, which reads it
# as written.
set script [open $::env(PATCH_REPORT)/eco_$::env(PATCH_TAG)_fill.tcl w]
puts $script "read_db $::env(PATCH_OUT)"
puts $script "filler_placement {$::env(FILL_CELLS)}"
puts $script "check_placement"
puts $script "global_connect"
puts $script "write_db $::env(PATCH_FILLED)"
close $script
exec openroad -no_init -exit $::env(PATCH_REPORT)/eco_$::env(PATCH_TAG)_fill.tcl >@ stdout 2>@ stderr

# ----------------------------------------------------------------------------
# Patched timing
# ----------------------------------------------------------------------------

if {$patched} {
    define_process_corner -ext_model_index 0 X
    set spef $::env(PATCH_REPORT)/eco_$::env(PATCH_TAG)_after.spef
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
    foreach name [concat [electrical_pins] [clock_fanout_pins]] {
        puts "PATCH after: $name over its limit"
    }
    clock_tree::report "patch after"
    puts [format "PATCH after setup %.3f ns  hold %.3f ns" \
              [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}
