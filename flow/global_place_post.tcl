# ----------------------------------------------------------------------------
# global_place_post.tcl : channel density caps off after global placement
# ----------------------------------------------------------------------------

# The detailed placer reads a density cap as a full blockage and would
# throw the banks' logic out of the pin channels, so the caps are removed
# once the global placer has used them.
set capped 0
foreach blockage [[ord::get_db_block] getBlockages] {
    set density [$blockage getMaxDensity]
    if {$density > 0.0 && $density < 100.0} {
        odb::dbBlockage_destroy $blockage
        incr capped
    }
}
puts "Removed $capped channel density caps"

global_connect

# ----------------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------------

# The floorplan gives every tied input its own tie cell, and about 800 of
# them stand along the macros' BIST pins, in the pin channels and under the
# error buffer. Neighbouring pins of one macro now share a cell, up to the
# kit's fanout limit of 8, and the detailed placer legalizes the survivors.
set tie_fanout 8
set tie_groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tielo sg13g2_tiehi}} {
        continue
    }
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm ne $output} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
        continue
    }
    set load [lindex $loads 0]
    if {![[[$load getInst] getMaster] isBlock]} {
        continue
    }
    lassign [$load getAvgXY] found x y
    dict lappend tie_groups "$master [[$load getInst] getName]" [list $x $y $inst $net $load]
}

set ties_removed 0
dict for {key ties} $tie_groups {
    set ties [lsort -real -index 0 $ties]
    for {set first 0} {$first < [llength $ties]} {incr first $tie_fanout} {
        set group  [lrange $ties $first [expr {$first + $tie_fanout - 1}]]
        set keeper [lindex $group [expr {[llength $group] / 2}]]
        lassign $keeper x y keep_inst keep_net
        foreach tie $group {
            lassign $tie x y inst net load
            if {$inst eq $keep_inst} {
                continue
            }
            $load disconnect
            $load connect $keep_net
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr ties_removed
        }
    }
}
puts "Removed $ties_removed tie cells shared with a neighbouring macro pin"
