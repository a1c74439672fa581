# ----------------------------------------------------------------------------
# plant_db.tcl : one deliberate fault in a copy of a database
# ----------------------------------------------------------------------------

set fault    $::env(PLANT_FAULT)
set database $::env(PLANT_ODB)

read_db $database
set block [ord::get_db_block]

# Instances in name order, so that every run plants the same fault
set instances {}
foreach name [lsort [lmap inst [$block getInsts] {$inst getName}]] {
    lappend instances [$block findInst $name]
}

proc first_register {instances pin} {
    foreach inst $instances {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match *gcp* [$master getName]]} {
            continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    puts "FAIL plant_db: no register has $pin connected"
    exit 1
}

switch $fault {
    macro_flipped {
        # lattice_b0_lo is turned from R0 to MX, which faces its pins away
        # from pin channel 1.
        set macro ""
        foreach inst $instances {
            if {[[$inst getMaster] isBlock] && [string match *lattice_b0_lo/* [$inst getName]]} {
                set macro $inst
            }
        }
        if {$macro eq ""} {
            puts "FAIL plant_db: no lattice_b0_lo macro"
            exit 1
        }
        set status [$macro getPlacementStatus]
        $macro setPlacementStatus PLACED
        $macro setOrient MX
        $macro setPlacementStatus $status
        set planted "[$macro getName] turned to MX"
    }
    macros_abut {
        # lattice_b2_lo moves north until it touches lattice_b0_hi, as the
        # rows stood before they were set apart.
        set moving ""
        set fixed ""
        foreach inst $instances {
            if {[[$inst getMaster] isBlock] && [string match *lattice_b2_lo/* [$inst getName]]} {
                set moving $inst
            }
            if {[[$inst getMaster] isBlock] && [string match *lattice_b0_hi/* [$inst getName]]} {
                set fixed $inst
            }
        }
        if {$moving eq "" || $fixed eq ""} {
            puts "FAIL plant_db: no lattice_b2_lo or lattice_b0_hi macro"
            exit 1
        }
        set status [$moving getPlacementStatus]
        $moving setPlacementStatus PLACED
        lassign [$moving getLocation] x y
        $moving setLocation $x [expr {$y + [[$fixed getBBox] yMin] - [[$moving getBBox] yMax]}]
        $moving setPlacementStatus $status
        set planted "[$moving getName] moved to abut [$fixed getName]"
    }
    scan_input_open {
        set iterm [first_register $instances SCD]
        $iterm disconnect
        set planted "scan input of [[$iterm getInst] getName] left open"
    }
    clock_pin_open {
        set iterm [first_register $instances CLK]
        $iterm disconnect
        set planted "clock pin of [[$iterm getInst] getName] left open"
    }
    default {
        puts "FAIL plant_db: unknown fault $fault"
        exit 1
    }
}

# Written under a new name and moved, because the database may be a link
# into the build that the fault must not change.
write_db $database.planted
file rename -force $database.planted $database
puts "plant_db: $planted in $database"
