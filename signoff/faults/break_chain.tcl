# ----------------------------------------------------------------------------
# break_chain.tcl : one scan register bypassed in a netlist
# ----------------------------------------------------------------------------

lassign $argv netlist report chain
if {$chain eq ""} {
    puts stderr "usage: break_chain.tcl NETLIST CHAINS_REPORT CHAIN"
    exit 1
}

# Registers of the chain, in shift order
set registers {}
set file [open $report r]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "flop" && [lindex $line 1] == $chain} {
        lappend registers [lindex $line 3]
    }
}
close $file
if {[llength $registers] < 3} {
    puts stderr "break_chain: chain $chain has [llength $registers] registers in $report"
    exit 1
}

set file [open $netlist r]
set text [read $file]
close $file

# Returns the start and end of the SCD connection of a register, as the
# first and last character of the net between the parentheses.
proc scd_range {text name} {
    set header [string first "\\$name  (" $text]
    if {$header < 0} {
        set header [string first " $name (" $text]
    }
    if {$header < 0} {
        puts stderr "break_chain: register $name is not in the netlist"
        exit 1
    }
    set statement_end [string first ");" $text $header]
    set pin           [string first ".SCD(" $text $header]
    if {$pin < 0 || $pin > $statement_end} {
        puts stderr "break_chain: SCD of $name is unconnected"
        exit 1
    }
    set first [expr {$pin + 5}]
    set last  [expr {[string first ")" $text $first] - 1}]
    return [list $first $last]
}

# The register in the middle of the chain is bypassed: its successor takes
# the net that feeds the bypassed register's SCD, so the chain loses one bit.
set middle    [expr {[llength $registers] / 2}]
set bypassed  [lindex $registers [expr {$middle - 1}]]
set successor [lindex $registers $middle]

lassign [scd_range $text $bypassed] first last
set source [string range $text $first $last]
lassign [scd_range $text $successor] first last
set text [string replace $text $first $last $source]

# Written under a new name and moved, because the netlist may be a link
# into the build that the fault must not change.
set file [open $netlist.planted w]
puts -nonewline $file $text
close $file
file rename -force $netlist.planted $netlist

puts "break_chain: chain $chain, $bypassed bypassed, SCD of $successor on [string trim $source]"
