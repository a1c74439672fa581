# ----------------------------------------------------------------------------
# views.tcl : block views for chip integration, one corner
# ----------------------------------------------------------------------------
#
# Usage: VIEW_CORNER=slow openroad -no_init -exit flow/views.tcl
#
# Run from the repository root, once for each of slow, typ and fast.
# VIEW_ODB names another database and VIEW_DIR another output folder.

proc fail {text} {
    puts "FAIL views: $text"
    exit 1
}

proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Sign-off's lef check does not serve a block, so the abstract is read back
# here: its size must be the die's and its pins the block's ports.
proc check_lef {lef} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set ports {}
    foreach bterm [$block getBTerms] {
        lappend ports [$bterm getName]
    }
    set pins {}
    set size {}
    set file [open $lef r]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            lappend pins $name
        } elseif {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            set size [list $width $height]
        }
    }
    close $file
    set die_size [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
    if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 0.001 ||
        abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
        fail "$lef gives SIZE '$size', the die is $die_size"
    }
    set missing [lmap port $ports {if {$port in $pins} continue; set port}]
    set extra   [lmap pin $pins {if {$pin in $ports} continue; set pin}]
    if {[llength $missing] || [llength $extra]} {
        fail "$lef lacks [llength $missing] ports ([lrange $missing 0 4]) and has [llength $extra] others ([lrange $extra 0 4])"
    }
    puts "PASS views: [file tail $lef] is [lindex $size 0] x [lindex $size 1] um with all [llength $ports] ports"
}

# Generated views start with this note, so that the committed copies name
# their generator.
proc stamp {path open close} {
    set text [open $path]
    set body [read $text]
    close $text
    set text [open $path w]
    puts $text [string trim "$open [file tail $path] : written by flow/views.tcl (make views) $close"]
    puts -nonewline $text $body
    close $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set work_home [environment WORK_HOME build/flow]
set variant   [environment FLOW_VARIANT base]
set results   $work_home/results/ihp-sg13g2/htp/$variant

set corner   [environment VIEW_CORNER ""]
set odb      [environment VIEW_ODB $results/6_final.odb]
set gds      [file rootname $odb].gds
set view_dir [environment VIEW_DIR $results/views]
set sdc      constraints/htp_func.sdc

# VIEW_PARASITICS=estimate accepts a database that is not routed yet. Its
# views are for trial only, carry no extracted wire and come without GDS.
set parasitics [environment VIEW_PARASITICS extract]
if {$parasitics ni {extract estimate}} {
    fail "VIEW_PARASITICS is '$parasitics', expected extract or estimate"
}

# Liberty names of each corner, standard cells then SRAMs. The SRAM kit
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
    fail "VIEW_CORNER is '$corner', expected slow, typ or fast"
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

set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

set inputs [concat [list $odb $sdc $rcx_rules] $libraries]
if {$corner eq "slow" && $parasitics eq "extract"} {
    lappend inputs $gds
}
foreach file $inputs {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Libraries and database
# ----------------------------------------------------------------------------

foreach library $libraries {
    read_liberty $library
}
read_db $odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set unrouted 0
set guided   0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
    if {!$guided && [llength [$net getGuides]] > 0} {
        set guided 1
    }
}

# The platform's rules are nominal. Sign-off times the slow corner with 12%
# more capacitance and the fast corner with 12% less (the C_UNIT of its
# corner SPEF files), and each corner's SPEF is scaled the same way, so
# that the models and the parasitics agree with the signed-off timing.
array set capacitance_scale {
    slow  1.12
    typ   1.00
    fast  0.88
}

set spef $view_dir/htp_$corner.spef
file delete $spef
if {$parasitics eq "extract"} {
    if {$unrouted > 0} {
        fail "$unrouted signal nets of $odb have no routed wire"
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    set scale $capacitance_scale($corner)
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef $spef
    read_spef $spef
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    if {$guided} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
    puts "NOTE views: parasitics estimated, $unrouted nets unrouted"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port delays take their reference pins from the built tree. The inputs,
# the clock ports among them, stay undriven, because write_timing_model
# would add the driving cell's delay to every arc.
set ::clock_tree_built  1
set ::ideal_input_drive 1
read_sdc $sdc
set_propagated_clock [all_clocks]

set written_sdc $view_dir/htp_$corner.sdc
write_sdc -no_timestamp $written_sdc
set text [open $written_sdc]
set constraints [read $text]
close $text
file delete $written_sdc
if {[string first set_driving_cell $constraints] >= 0} {
    fail "$sdc still drives the inputs with a cell"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# write_timing_model takes the nominal delays. Derates and clock
# uncertainty of the SDC do not enter the arcs. Its output tables count
# the SDC's output load once more, less the net's own capacitance, so a
# clock-to-output arc lies up to about 75 ps above the timer at the slow
# corner (run record "Timing models against the block's own timing",
# section 3).
set model $view_dir/htp_$corner.lib
write_timing_model -library_name htp_$corner -cell_name htp $model
stamp $model "/*" "*/"

# ----------------------------------------------------------------------------
# Abstract, netlist, layout and constraints
# ----------------------------------------------------------------------------

# Views without a corner are written by the slow session.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/htp.lef
    stamp $view_dir/htp.lef "#" ""
    check_lef $view_dir/htp.lef

    # Fill and other cells without a signal pin are left out. Antenna
    # diodes stay, so that the netlist matches the parasitics.
    set physical_only {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            dict set physical_only [$master getName] 1
        }
    }
    write_verilog -remove_cells [dict keys $physical_only] $view_dir/htp.v

    # The flow streams the GDS from the DEF that it writes beside the final
    # database, so an older GDS belongs to an earlier database.
    file delete $view_dir/htp.gds
    if {$parasitics eq "extract"} {
        if {[file mtime $gds] < [file mtime $odb]} {
            fail "$gds is older than $odb"
        }
        file copy $gds $view_dir/htp.gds
    } else {
        puts "NOTE views: no GDS written, the database is not final"
    }

    # The mode files source the common file by its path from the
    # repository root, which the copies keep.
    file mkdir $view_dir/constraints
    foreach mode_file {htp_func.sdc htp_shift.sdc htp_common.sdc} {
        file copy -force constraints/$mode_file $view_dir/constraints/$mode_file
    }
}

set wiring [expr {$parasitics eq "extract" ? "extracted" : "estimated"}]
puts "PASS views: htp_$corner.lib from $odb, parasitics $wiring, in $view_dir"
