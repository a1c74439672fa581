# ----------------------------------------------------------------------------
# exception_endpoints.tcl : endpoints under each timing exception, one mode
# ----------------------------------------------------------------------------
#
# Usage: EXCEPTION_MODE=func openroad -no_init -exit flow/exception_endpoints.tcl
#
# Run from the repository root, once for each of func and shift.
# EXCEPTION_SDC names another constraint file for the mode and
# EXCEPTION_ODB another database.

# Flush before exit, or OpenROAD writes a redirected buffer twice.
proc fail {text} {
    puts "FAIL exception endpoints: $text"
    flush stdout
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

set mode [environment EXCEPTION_MODE ""]
if {$mode ni {func shift}} {
    fail "EXCEPTION_MODE is '$mode', expected func or shift"
}
set sdc [environment EXCEPTION_SDC constraints/htp_$mode.sdc]
set odb [environment EXCEPTION_ODB $results/6_final.odb]

if {![info exists ::env(PDK_ROOT)]} {
    fail "PDK_ROOT is not set"
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach shape {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    lappend libraries build/kit/sg13g2_sram/lib/${shape}_slow_1p08V_125C.lib
}

foreach file [concat [list $odb $sdc] $libraries] {
    if {![file readable $file]} {
        fail "$file is missing"
    }
}

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

foreach library $libraries {
    if {[catch {read_liberty $library} message]} {
        fail "$library: $message"
    }
}
if {[catch {read_db $odb} message]} {
    fail "$odb: $message"
}

# A macro without a timing view would hide its pins from every count.
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
        fail "macro [$inst getName] ([$master getName]) has no Liberty view"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every exception is recorded with its place in the SDC. False paths are
# held back until their endpoints are counted, because afterwards the
# timer no longer reports the paths that they cut. The wrappers pass their
# arguments through eval, because the timer reads each caller's command as
# a list and cannot parse {*}.
set exceptions {}
set held_back  {}

proc sdc_site {} {
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file extension [dict get $frame file]] eq ".sdc"} {
            return "[file tail [dict get $frame file]]:[dict get $frame line]"
        }
    }
    return "unknown"
}

proc sdc_text {site} {
    global sdc
    lassign [split $site :] name line
    set path [file join [file dirname $sdc] $name]
    if {![file readable $path]} {
        set path constraints/$name
    }
    set channel [open $path]
    set text [lindex [split [read $channel] \n] [expr {$line - 1}]]
    close $channel
    return [string trim $text]
}

foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename ::$command {}
    proc ::$command {args} [format {
        lappend ::exceptions [list %1$s [sdc_site] $args]
        if {"%1$s" in {set_false_path set_multicycle_path}} {
            lappend ::held_back [list %1$s $args]
        } else {
            eval [linsert $args 0 sta::%1$s]
        }
    } $command]
}
foreach command {set_clock_groups set_disable_timing} {
    rename ::$command {}
    proc ::$command {args} [format {
        error "%s is not counted by this script"
    } $command]
}

# The clocks are asynchronous, so every search between them warns that
# they have no common period.
suppress_message STA 1010

set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    fail "$sdc: $message"
}
if {![llength $exceptions]} {
    fail "$sdc holds no exception"
}

# ----------------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------------

# Each endpoint's pin and capturing clock, by name.
proc endpoint_pins {filter side} {
    set pins {}
    foreach end [sta::find_timing_paths {*}$filter -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set capture [expr {$clock in {NULL {}} ? "" : [get_name $clock]}]
        dict set pins [get_full_name [$end pin]] [list [$end pin] $capture]
    }
    return $pins
}

proc unit_of {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set name [get_full_name [$pin instance]]
    if {[string first / $name] < 0} {
        return htp
    }
    return [lindex [split $name /] 0]
}

proc cell_pin {pin} {
    if {[$pin is_top_level_port]} {
        return "output [get_full_name $pin]"
    }
    return "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
}

proc check_roles {pin} {
    set roles {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        lappend roles [[$edges next] role]
    }
    $edges finish
    return $roles
}

# An asynchronous set or clear has recovery and removal checks, a data,
# scan or macro input has setup and hold checks.
proc is_async {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set roles [check_roles $pin]
    expr {"recovery" in $roles && "setup" ni $roles}
}

# A path also ends at a pin that leads nowhere: an antenna diode, or a gate
# whose output this mode's case analysis holds constant (the reset bypass
# with scan_mode low). No register or port lies behind such a pin.
proc is_dead_end {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set roles [check_roles $pin]
    if {"setup" in $roles || "recovery" in $roles} {
        return 0
    }
    foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
        if {[sta::pin_sim_logic_value $output] ni {0 1}} {
            return 0
        }
    }
    return 1
}

# A first stage drives the D pin of a second register of the same
# synchronizer instance directly.
proc is_synchronizer_first_stage {pin} {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
        return 0
    }
    set inst [$pin instance]
    if {![regexp {^(.*_sync)/capture(\[[0-9]+\])?\$} [get_full_name $inst] -> prefix]} {
        return 0
    }
    set output [get_pins -of_objects $inst -filter "direction == output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[$load is_top_level_port] || [$load instance] eq $inst} {
            continue
        }
        if {[get_property $load lib_pin_name] eq "D" && [string first $prefix/ [get_full_name [$load instance]]] == 0} {
            return 1
        }
    }
    return 0
}

# The head registers of the two FIFOs, loaded from storage whose word was
# written before the synchronized pointer made it visible. The valid bits
# are not among them, because they follow the local pointers only.
proc is_head_register {pin} {
    if {[$pin is_top_level_port] || [get_property $pin lib_pin_name] ne "D"} {
        return 0
    }
    regexp {^u_ring_bridge/(pixel_request_(read|address|data)|ring_response_(read|busy|data))(\[[0-9]+\])?\$} \
        [get_full_name [$pin instance]]
}

# ----------------------------------------------------------------------------
# Endpoints of each exception
# ----------------------------------------------------------------------------

set filter_options {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}
set flagged        {}
set statement_sum  0
set excepted       {}

puts "Mode $mode, $sdc on $odb, slow corner"

foreach exception $exceptions {
    lassign $exception command site arguments

    set filter {}
    set from_ports 0
    set from_clocks {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $filter_options} {
            set objects [lindex $arguments [incr index]]
            lappend filter $word $objects
            if {$word eq "-from"} {
                sta::parse_clk_inst_port_pin_arg $objects from_clock_list from_inst_list from_pin_list
                set from_clocks [lmap clock $from_clock_list { get_name $clock }]
                set from_ports [llength [lmap object $from_pin_list { if {![$object is_top_level_port]} continue; set object }]]
            }
        } elseif {$word eq "-comment"} {
            incr index
        }
    }

    if {$command eq "set_min_delay"} {
        set side min
    } elseif {$command in {set_false_path set_multicycle_path} && "-hold" in $arguments} {
        set side min
    } elseif {$command in {set_false_path set_multicycle_path} && "-setup" ni $arguments} {
        set side min_max
    } else {
        set side max
    }

    set pins [endpoint_pins $filter $side]
    set count [dict size $pins]
    incr statement_sum $count

    puts ""
    puts "Exception $site, $side side, $count endpoints"
    puts "  [sdc_text $site]"
    if {!$count} {
        fail "$site covers no endpoint, so nothing can be judged"
    }

    # A port may reach only asynchronous clears and dead ends. A clock may
    # reach only synchronizer first stages and head registers of another
    # clock.
    set groups {}
    dict for {name end} $pins {
        lassign $end pin capture
        dict set excepted $name 1
        set crossing [expr {[llength $from_clocks] && $capture ne "" && $capture ni $from_clocks}]

        if {$crossing && [is_synchronizer_first_stage $pin]} {
            set class "synchronizer"
        } elseif {$crossing && [is_head_register $pin]} {
            set class "head register"
        } elseif {$from_ports && ![llength $from_clocks] && [is_async $pin]} {
            set class "async clear"
        } elseif {$from_ports && ![llength $from_clocks] && [is_dead_end $pin]} {
            set class "dead end"
        } else {
            set class "FLAGGED"
            lappend flagged "$site $name ([cell_pin $pin]), captured by [expr {$capture eq "" ? "no clock" : $capture}]"
        }
        dict incr groups [list [cell_pin $pin] [unit_of $pin] $class]
    }

    puts [format "  %9s  %-30s  %-20s  %s" Endpoints Cell/pin Unit Class]
    foreach {group number} [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $groups]] {
        lassign $group cell unit class
        puts [format "  %9d  %-30s  %-20s  %s" $number $cell $unit $class]
    }
}

# ----------------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------------

foreach held $held_back {
    lassign $held command arguments
    eval [linsert $arguments 0 sta::$command]
}

set timed_max [dict size [endpoint_pins {} max]]
set timed_min [dict size [endpoint_pins {} min]]

puts ""
puts "Totals $mode, each endpoint pin counted once a side"
puts [format "  %-48s %7d" "timed endpoints, setup side (with bounded ends)" $timed_max]
puts [format "  %-48s %7d" "timed endpoints, hold side" $timed_min]
puts [format "  %-48s %7d" "excepted endpoints, distinct pins" [dict size $excepted]]
puts [format "  %-48s %7d" "excepted endpoints, summed over [llength $exceptions] statements" $statement_sum]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
foreach line $flagged {
    puts "FLAG $line"
}
if {[llength $flagged]} {
    fail "$mode: [llength $flagged] of $statement_sum excepted endpoints flagged"
}
puts "PASS exception endpoints $mode: [llength $exceptions] exceptions over [dict size $excepted] endpoints, none of them a data pin behind a reset port or a crossing outside the synchronizers and head registers"
