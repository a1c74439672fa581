# ----------------------------------------------------------------------------
# clock_balance.tcl : clock branch balancing after the tree
# ----------------------------------------------------------------------------

# The tree builder balances the gated branches only coarsely against each
# other (run r22: branch means from 2.36 to 2.89 ns at the slow corner), so
# early branches get a chain of buffers at their root, as do early leaf nets.
# A branch cannot be made earlier, so the target is the latest branch.

namespace eval clock_balance {
    variable block [ord::get_db_block]
}

proc clock_balance::env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc clock_balance::is_gate {inst} {
    return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc clock_balance::is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}]
}

proc clock_balance::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Clock pins of registers and macros behind a net, through buffers; gates
# further down start branches of their own and are not followed.
proc clock_balance::sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_gate $inst]} {
            continue
        }
        if {[is_buffer $inst]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                set found [concat $found [sinks $next]]
            }
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [get_property $pin is_clock]} {
            lappend found $pin
        }
    }
    return $found
}

proc clock_balance::arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} {
        return ""
    }
    return [sta::time_sta_ui [$path arrival]]
}

proc clock_balance::mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set value [arrival $pin]
        if {$value ne ""} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}

proc clock_balance::run {} {
    variable block
    set max_wire  [env CLOCK_MAX_WIRE_LENGTH 600]
    set cell      [env CLOCK_BALANCE_CELL sg13g2_buf_4]
    set step      [env CLOCK_BALANCE_STEP 0.05]
    set min_sinks [env CLOCK_BALANCE_MIN_SINKS 8]
    set rounds    [env CLOCK_BALANCE_ROUNDS 3]

    # The tree builder leaves a branch buffer's nets to far leaves without
    # repeaters (run r22: 800 um from clkbuf_4_1_0_clk_regs to the west edge).
    if {$max_wire > 0} {
        repair_clock_nets -max_wire_length $max_wire
        estimate_parasitics -placement
    }

    # Branch roots: each clock gate, at its CLK pin, and the root buffer of
    # the tree builder's register tree of each clock (clkbuf_regs_0_*), at
    # its A pin, which carries the registers on no gate.
    set roots {}
    foreach inst [$block getInsts] {
        if {[is_gate $inst]} {
            lappend roots [list $inst CLK]
        } elseif {[string match clkbuf_regs_0_* [$inst getName]]} {
            lappend roots [list $inst A]
        }
    }
    set inserted 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # Branch means, and the registers on no gate, by clock.
        array unset means
        sta::find_timing 1
        foreach root $roots {
            lassign $root inst input
            set gclk [output_net $inst]
            if {$gclk eq "NULL"} {
                continue
            }
            set pins [sinks $gclk]
            set mean [mean_arrival $pins]
            if {$mean eq ""} {
                continue
            }
            set clocks [get_property [get_pins [$inst getName]/$input] clocks]
            if {[llength $clocks] != 1} {
                continue
            }
            set clock [get_name [lindex $clocks 0]]
            set means([$inst getName]) [list $clock $mean [llength $pins] $input]
            # The targets are set in the first round and then held, so
            # that a branch that overshoots does not raise them.
            if {$round == 1 && [llength $pins] >= $min_sinks &&
                (![info exists target($clock)] || $mean > $target($clock))} {
                set target($clock) $mean
                set target_root($clock) [$inst getName]
            }
        }
        if {$round == 1} {
            foreach clock [array names target] {
                puts [format "clock_balance: target %s %.3f ns, branch %s" $clock $target($clock) $target_root($clock)]
            }
        }
        set round_inserted 0
        foreach name [array names means] {
            lassign $means($name) clock mean count input
            if {![info exists target($clock)]} {
                continue
            }
            set lag [expr {$target($clock) - $mean}]
            set stages [expr {int(floor($lag / 0.1))}]
            if {$lag < $step || $stages < 1} {
                continue
            }
            set inst [$block findInst $name]
            lassign [$inst getLocation] x y
            for {set stage 0} {$stage < $stages} {incr stage} {
                set net [[$inst findITerm $input] getNet]
                # Named here: insert_buffer crashed while naming them itself.
                set serial [expr {$inserted + $round_inserted}]
                insert_buffer -buffer_cell $cell -net [$net getName] \
                    -load_pins [get_pins $name/$input] \
                    -buffer_name clkbal_$serial -net_name clkbal_net_$serial \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
                incr round_inserted
            }
        }
        estimate_parasitics -placement
        set inserted [expr {$inserted + $round_inserted}]
        puts [format "clock_balance: round %d, %d buffers, targets %s" $round $round_inserted \
                  [join [lmap clock [array names target] {format "%s %.3f" $clock $target($clock)}] ", "]]
        if {$round_inserted == 0} {
            break
        }
    }
    puts "clock_balance: $inserted buffers at branch roots"

    # Leaf nets: the register and macro clock pins on one net of the tree
    # whose mean arrival still lies a step or more below the target get a
    # chain in front of them. This takes in registers and macros that hang
    # from a branch buffer or a delay chain rather than from a leaf buffer.
    sta::find_timing 1
    set leaf_inserted 0
    set leaves {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_gate $inst] || [is_buffer $inst]} {
                continue
            }
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin ne "" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
        if {[llength $pins] > 0} {
            lappend leaves [list $net $pins]
        }
    }
    foreach leaf $leaves {
        lassign $leaf net pins
        set clocks [get_property [lindex $pins 0] clocks]
        if {[llength $clocks] != 1} {
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        if {![info exists target($clock)]} {
            continue
        }
        set mean [mean_arrival $pins]
        if {$mean eq ""} {
            continue
        }
        set stages [expr {int(floor(($target($clock) - $mean) / 0.1))}]
        if {$stages < 1} {
            continue
        }
        set sx 0.0
        set sy 0.0
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            set sx [expr {$sx + $x / 1000.0}]
            set sy [expr {$sy + $y / 1000.0}]
        }
        set location [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
        set load_net [$net getName]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set serial [expr {$inserted + $leaf_inserted}]
            insert_buffer -buffer_cell $cell -net $load_net -load_pins $pins \
                -buffer_name clkbal_$serial -net_name clkbal_net_$serial -location $location
            set load_net clkbal_net_$serial
            incr leaf_inserted
        }
    }
    estimate_parasitics -placement
    puts "clock_balance: $leaf_inserted buffers at leaf nets"
}

clock_balance::run
