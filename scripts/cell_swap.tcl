# ============================================================================
# cell_swap.tcl  netlist copy with listed instances on other masters
# ============================================================================

# Usage: tclsh scripts/cell_swap.tcl EDITS NETLIST OUT
# Each line of EDITS reads "cell FROM TO N": the Nth instance of master FROM,
# in the order of the file, becomes an instance of TO on the same pins.

if {[llength $argv] != 3} {
    puts stderr "usage: cell_swap.tcl EDITS NETLIST OUT"
    exit 2
}
lassign $argv edits_file netlist_file out_file

set handle [open $edits_file]
set edits {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4 || [lindex $line 0] ne "cell" || ![string is integer -strict [lindex $line 3]]} {
        puts stderr "cell_swap: cannot read \"$line\""
        exit 1
    }
    lappend edits [lrange $line 1 3]
}
close $handle
if {![llength $edits]} {
    puts stderr "cell_swap: $edits_file lists no edit"
    exit 1
}

set handle [open $netlist_file]
set lines [split [read $handle] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

foreach edit $edits {
    lassign $edit from to wanted
    set seen 0
    set done 0
    for {set index 0} {$index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]
        if {![regexp "^(\\s*)${from}(\\s+)(\\S+)(\\s*\\(.*)$" $line -> indent gap instance rest]} continue
        incr seen
        if {$seen != $wanted} continue
        lset lines $index "$indent$to$gap$instance$rest"
        puts "cell_swap: $instance from $from to $to"
        set done 1
        break
    }
    if {!$done} {
        puts stderr "cell_swap: $netlist_file has $seen instances of $from, not $wanted"
        exit 1
    }
}

set handle [open $out_file w]
puts -nonewline $handle [join $lines "\n"]
close $handle
