# ----------------------------------------------------------------------------
# clock_report.tcl : clock insertion delay and skew at one corner
# ----------------------------------------------------------------------------
#
# Usage: CLOCK_CORNER=slow openroad -no_init -exit scripts/clock_report.tcl
#
# Run from the repository root. CLOCK_ODB names another database and
# CLOCK_REPORT_DIR another output folder. Exits non-zero when a file is
# missing, a clock has no sinks or a sink has no propagated arrival.

proc fail {text} {
    puts "FAIL clock_skew: $text"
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

set corner     [environment CLOCK_CORNER slow]
set odb        [environment CLOCK_ODB $results/6_final.odb]
set spef       [environment CLOCK_SPEF [file rootname $odb].spef]
set report_dir [environment CLOCK_REPORT_DIR $work_home/reports/ihp-sg13g2/htp/$variant]
set sdc        constraints/htp_func.sdc

# Liberty names of each corner: standard cells, then SRAMs. The SRAM kit
# has no -40 C view, so the fast corner takes its -55 C one.
array set cell_view {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m40C
}
array set sram_view {
    slow  slow_1p08V_125C
    typ   typ_1p20V_25C
    fast  fast_1p32V_m55C
}
if {![info exists cell_view($corner)]} {
    fail "unknown corner '$corner', expected slow, typ or fast"
}

foreach name {PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_dir build/kit/sg13g2_sram/lib

set libraries [list $cell_dir/sg13g2_stdcell_$cell_view($corner).lib]
foreach shape {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    lappend libraries $sram_dir/${shape}_$sram_view($corner).lib
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set rcx_rules    $platform_dir/rcx_patterns.rules
set layer_rc     $platform_dir/setRC.tcl

foreach file [concat [list $odb $sdc $layer_rc] $libraries] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
file mkdir $report_dir
set report_file $report_dir/clock_skew_$corner.txt

# ----------------------------------------------------------------------------
# Libraries, database and constraints
# ----------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_db $odb

set block [ord::get_db_block]

# Reading the SDC with the tree built gives the port delays their reference
# pins, as the sign-off timing does.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock {clk ring_clk} {
    if {$clock ni $clocks} {
        fail "$sdc defines no clock $clock"
    }
}

# Insertion delay is reported without the SDC's 5% derates, which are a
# timing margin and would stretch late arrivals only.
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
    if {!$guided && [llength [$net getGuides]] > 0} {
        set guided 1
    }
}

if {$routed && [file exists $rcx_rules]} {
    set parasitics "extracted by OpenRCX with [file tail $rcx_rules]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules

    # The extracted values reach the timer only through a SPEF.
    set extracted_spef $report_dir/clock_skew_$corner.spef
    write_spef $extracted_spef
    read_spef $extracted_spef
    file delete $extracted_spef
} elseif {$routed && [file exists $spef]} {
    set parasitics "read from $spef"
    read_spef $spef
} elseif {$guided} {
    set parasitics "estimated from the global routes"
    source $layer_rc
    estimate_parasitics -global_routing
} else {
    set parasitics "estimated from placement, as the database has no routes"
    source $layer_rc
    estimate_parasitics -placement
}

sta::find_timing 1

# Every driver on the clock network must carry parasitics.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]

set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name ne "" && ![string match Found* $name]} {
        dict set unannotated $name 1
    }
}
set unannotated_clock_nets {}
foreach net [sta::find_all_clk_nets] {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend drivers [$bterm getName]
    }
    foreach driver $drivers {
        if {[dict exists $unannotated $driver]} {
            lappend unannotated_clock_nets [$net getName]
        }
    }
}
if {[llength $unannotated_clock_nets] > 0} {
    fail "clock nets without parasitics, first [join [lrange $unannotated_clock_nets 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Macro clock pins are the Liberty clock pins of every block instance. A
# pin tied to a constant (the BIST clock) is counted apart.
set macro_pins {}
set tied_pins  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set found 0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            lappend tied_pins [get_full_name $pin]
            continue
        }
        dict set macro_pins [get_full_name $pin] $pin
        set found 1
    }
    if {!$found} {
        fail "macro [$inst getName] has no clock pin that a clock can reach"
    }
}

set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![dict exists $macro_pins [get_full_name $pin]]} {
        lappend register_pins $pin
    }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Each sink takes the latest arrival of the rising clock edge, in ns.
foreach clock $clocks {
    foreach group {registers macros} {
        set arrivals($clock,$group) {}
    }
}
set unclocked {}
set shared    {}

foreach {group pins} [list registers $register_pins macros [dict values $macro_pins]] {
    foreach pin $pins {
        set name [get_full_name $pin]
        set sink_clocks {}
        foreach clock [get_property $pin clocks] {
            if {[get_property $clock is_propagated]} {
                lappend sink_clocks [get_name $clock]
            }
        }
        set vertex [lindex [$pin vertices] 0]
        set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {[llength $sink_clocks] == 0 || $path eq "NULL"} {
            lappend unclocked $name
            continue
        }
        if {[llength $sink_clocks] > 1} {
            lappend shared $name
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        foreach clock $sink_clocks {
            lappend arrivals($clock,$group) [list $arrival $name]
        }
    }
}

if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] sinks without a propagated arrival, first [join [lrange $unclocked 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set rule [string repeat - 76]
set report [open $report_file w]

puts $report "# $rule"
puts $report "# [file tail $report_file] : written by scripts/clock_report.tcl"
puts $report "# $rule"
puts $report ""
puts $report [format "%-13s %s" Database $odb]
puts $report [format "%-13s %s" Corner "$corner ([join [lmap library $libraries {file tail $library}] {, }])"]
puts $report [format "%-13s %s" Constraints "$sdc, clocks propagated, derates removed"]
puts $report [format "%-13s %s" Parasitics $parasitics]
puts $report [format "%-13s %s" Arrival "latest arrival of the rising edge at each clock pin"]
if {[llength $tied_pins] > 0} {
    puts $report [format "%-13s %s" Tied "[llength $tied_pins] macro clock pins held constant, not counted"]
}
if {[llength $shared] > 0} {
    puts $report [format "%-13s %s" Shared "[llength $shared] sinks reached by more than one clock, first [lindex $shared 0]"]
}
puts $report ""

set summary [format "%-9s %-10s %6s %10s %10s %10s" Clock Sinks Count "Min (ns)" "Max (ns)" "Skew (ns)"]
puts $report $summary
puts $report [string repeat - [string length $summary]]

set extremes {}
set empty {}
foreach clock $clocks {
    set all_arrivals [concat $arrivals($clock,registers) $arrivals($clock,macros)]
    if {[llength $all_arrivals] == 0} {
        lappend empty $clock
    }
    foreach group {registers macros all} {
        if {$group eq "all"} {
            set sorted [lsort -real -index 0 $all_arrivals]
        } else {
            set sorted [lsort -real -index 0 $arrivals($clock,$group)]
        }
        set count [llength $sorted]
        if {$count == 0} {
            puts $report [format "%-9s %-10s %6d %10s %10s %10s" $clock $group 0 - - -]
            continue
        }
        lassign [lindex $sorted 0]   earliest earliest_pin
        lassign [lindex $sorted end] latest   latest_pin
        puts $report [format "%-9s %-10s %6d %10.3f %10.3f %10.3f" \
            $clock $group $count $earliest $latest [expr {$latest - $earliest}]]
        lappend extremes [format "%-9s %-10s min %7.3f  %s" $clock $group $earliest $earliest_pin]
        lappend extremes [format "%-9s %-10s max %7.3f  %s" $clock $group $latest $latest_pin]
    }
}

# Skew budget of each corner, from the HTP specification (clock tree).
array set skew_budget {slow 0.300 typ 0.200 fast 0.135}
puts $report ""
foreach clock $clocks {
    set all_arrivals [lsort -real -index 0 [concat $arrivals($clock,registers) $arrivals($clock,macros)]]
    if {[llength $all_arrivals] == 0} {
        continue
    }
    set skew [expr {[lindex $all_arrivals end 0] - [lindex $all_arrivals 0 0]}]
    puts $report [format "Budget    %-9s %6.3f ns, skew %6.3f ns, %s" $clock $skew_budget($corner) $skew \
                      [expr {$skew <= $skew_budget($corner) ? "met" : "over"}]]
}

puts $report ""
puts $report "Pins at the extremes"
puts $report ""
puts $report [join $extremes \n]
close $report

set text [open $report_file]
puts [read $text]
close $text

if {[llength $empty] > 0} {
    fail "no sinks on [join $empty {, }]"
}
puts "PASS clock_skew: $corner corner, report in $report_file"
