# ----------------------------------------------------------------------------
# slack_compare.tcl : endpoint slack of one timing view, per corner
# ----------------------------------------------------------------------------
#
# Usage: SLACK_ODB=... SLACK_SDC=... SLACK_CORNER=slow|typ|fast
#        [SLACK_SPEF=file] [SLACK_TABLE=file] openroad -no_init -exit scripts/slack_compare.tcl
#
# Run from the repository root. Without SLACK_SPEF the database is extracted
# as the ECO stage does (capacitance scaled by 1.12 at slow, 0.88 at fast).
# Prints the worst and mean setup and hold slack over the endpoints that
# have one, in ns. SLACK_TABLE, if set, receives every endpoint's setup and
# hold slack, for scripts/slack_join.py.

proc fail {text} {
    puts "FAIL slack_compare: $text"
    exit 1
}

foreach name {SLACK_ODB SLACK_SDC SLACK_CORNER FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(SLACK_CORNER)
array set cell_view {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_view {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
array set cap_scale {slow 1.12 typ 1.00 fast 0.88}
if {![info exists cell_view($corner)]} {
    fail "unknown corner $corner"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_$cell_view($corner).lib
foreach shape {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
    read_liberty build/kit/sg13g2_sram/lib/${shape}_$sram_view($corner).lib
}
read_db $::env(SLACK_ODB)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {[info exists ::env(SLACK_SPEF)] && $::env(SLACK_SPEF) ne ""} {
    read_spef $::env(SLACK_SPEF)
    set source $::env(SLACK_SPEF)
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file tempfile tmp_name .spef]
    close $spef
    write_spef $tmp_name
    set scaled $tmp_name.$corner
    set in  [open $tmp_name r]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            set line "*C_UNIT $cap_scale($corner) PF"
        }
        puts $out $line
    }
    close $in
    close $out
    read_spef $scaled
    file delete $tmp_name $scaled
    set source "extracted, capacitance x $cap_scale($corner)"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Read after the parasitics, as sign-off reads them: the port budgets of
# the constraints take their reference register from the clock arrivals at
# the time the SDC is read (/opt/signoff/sdc.tcl). Read before, on run r43's
# final database, they took another reference, and the scan_in[3] path
# read -0.017 ns of hold at fast where sign-off read +0.036 ns.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

sta::find_timing 1
if {[info exists ::env(SLACK_TABLE)] && $::env(SLACK_TABLE) ne ""} {
    set table [open $::env(SLACK_TABLE) w]
    foreach pin [sta::endpoints] {
        set row [get_full_name $pin]
        foreach min_max {max min} {
            set slack [get_property $pin slack_$min_max]
            if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
                set slack -
            }
            lappend row $slack
        }
        puts $table [join $row "\t"]
    }
    close $table
}
foreach min_max {max min} {
    set count 0
    set total 0.0
    set worst ""
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$min_max]
        if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e6} {
            continue
        }
        incr count
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$count == 0} {
        fail "no endpoint has a $min_max slack"
    }
    puts [format "SLACK %-5s %-5s worst %8.3f  mean %8.3f  endpoints %d  (%s, %s)" $corner \
              [expr {$min_max eq "max" ? "setup" : "hold"}] $worst [expr {$total / $count}] $count \
              [file tail $::env(SLACK_SDC)] $source]
}
