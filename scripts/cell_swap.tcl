# ============================================================================
# cell_swap.tcl  netlist copy with listed instances on other masters
# ============================================================================

# Usage: tclsh scripts/cell_swap.tcl EDITS NETLIST OUT
# Each line of EDITS reads "cell FROM TO N": the Nth instance of master FROM,
# in the order of the file, becomes an instance of TO on the same pins. A line
# "driver INSTANCE PIN FROM TO" does the same to the one instance of FROM on
# the net at PIN of INSTANCE (names without the escape backslash).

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
    set kind [lindex $line 0]
    if {$kind eq "cell" && [llength $line] == 4 && [string is integer -strict [lindex $line 3]]} {
        lappend edits $line
    } elseif {$kind eq "driver" && [llength $line] == 5} {
        lappend edits $line
    } else {
        puts stderr "cell_swap: cannot read \"$line\""
        exit 1
    }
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

foreach edit [lsearch -all -inline -index 0 $edits cell] {
    lassign $edit kind from to wanted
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

# ----------------------------------------------------------------------------
# Edits by connection
# ----------------------------------------------------------------------------

proc literal {name} {
    regsub -all {[][\\.*+?(){}|^$]} $name {\\&}
}

set text [join $lines "\n"]
foreach edit [lsearch -all -inline -index 0 $edits driver] {
    lassign $edit kind instance pin from to
    if {![regexp "(?:^|\n)\\s*\\S+\\s+\\\\?[literal $instance]\\s*\\((\[^;\]*)\\);" $text -> pins]
        || ![regexp "\\.${pin}\\s*\\(\\s*(\[^()\]*?)\\s*\\)" $pins -> net]} {
        puts stderr "cell_swap: $netlist_file has no pin $pin on $instance"
        exit 1
    }

    # The net must meet exactly one instance of FROM
    set found {}
    set pattern "(?:^|\n)\\s*(${from})\\s+(\\S+)\\s*\\((\[^;\]*)\\);"
    foreach {whole master name cell_pins} [regexp -all -inline -indices $pattern $text] {
        if {[regexp "\\(\\s*[literal $net]\\s*\\)" [string range $text {*}$cell_pins]]} {
            lappend found [list $master [string range $text {*}$name]]
        }
    }
    if {[llength $found] != 1} {
        puts stderr "cell_swap: the net $net at $instance/$pin meets [llength $found] instances of $from, not 1"
        exit 1
    }
    lassign [lindex $found 0] master name
    set text [string replace $text {*}$master $to]
    puts "cell_swap: $name from $from to $to, on $net at $instance/$pin"
}

set handle [open $out_file w]
puts -nonewline $handle $text
close $handle
