# ============================================================================
# budget_record.tcl  cluster port budgets before and after the rebudget
# ============================================================================

# tclsh scripts/budget_record.tcl ports FLAT_DIR TABLE SOURCE
# tclsh scripts/budget_record.tcl document BEFORE AFTER DOCUMENT

set modes     {func shift capture}
set corners   {slow fast}
set instances {u_cluster_0 u_cluster_1 u_cluster_2 u_cluster_3}
set columns   {port dir bits untimed instance budget_max budget_min max_margin max_at min_margin min_at
               setup setup_at hold hold_at}

proc fail {message} {
    puts stderr "budget_record: $message"
    exit 1
}

proc number {text where} {
    if {![string is double -strict $text]} {
        fail "$where: '$text' is not a number"
    }
    return $text
}

# Keeps the lower of two figures, each a value with the place that gave it
proc keep_worst {entry name value at} {
    upvar $entry record
    if {![dict exists $record $name] || $value < [lindex [dict get $record $name] 0]} {
        dict set record $name [list $value $at]
    }
}

proc aligned {rows} {
    set widths {}
    foreach row $rows {
        set column 0
        foreach field $row {
            set width [string length $field]
            if {$column >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $column]} {
                lset widths $column $width
            }
            incr column
        }
    }
    set lines {}
    foreach row $rows {
        set line {}
        foreach field $row width $widths {
            append line [format "%-*s  " $width $field]
        }
        lappend lines [string trimright $line]
    }
    return $lines
}

# ----------------------------------------------------------------------------
# Worst figures of one flat run
# ----------------------------------------------------------------------------

proc write_ports {folder table source} {
    global modes corners instances columns

    set design {}
    set figures {}
    set budgets {}
    set bits {}
    foreach mode $modes {
        foreach corner $corners {
            set file [file join $folder ${mode}_$corner.tsv]
            if {![file exists $file]} {
                fail "no flat record of $mode at $corner ($file)"
            }
            set handle [open $file]
            set text [string trim [read $handle]]
            close $handle
            set count 0
            foreach line [split $text \n] {
                incr count
                set where "$file line $count"
                set fields [split $line \t]
                lassign $fields kind line_mode line_corner inst port way side
                if {$kind ni {design clock balance port}} {
                    fail "$where: unread record '$line'"
                }
                if {$line_mode ne $mode || $line_corner ne $corner} {
                    fail "$where: record of $line_mode at $line_corner"
                }
                if {$kind eq "design"} {
                    if {[llength $fields] != 8 || $side ni {setup hold}} {
                        fail "$where: unread design record '$line'"
                    }
                    dict set design $mode $corner $side [number [lindex $fields 7] $where]
                    continue
                }
                if {$kind in {clock balance}} {
                    continue
                }
                if {$inst ni $instances || $way ni {input output} || $side ni {max min}} {
                    fail "$where: unread port record '$line'"
                }
                set base [regsub {\[\d+\]$} $port {}]
                set key [list $base $way]
                dict set bits $key $inst $port 1
                if {[lindex $fields 7] eq "untimed" && [llength $fields] == 8} {
                    continue
                }
                if {[llength $fields] != 13} {
                    fail "$where: unread port record '$line'"
                }
                lassign [lrange $fields 7 10] share margin slack
                foreach value [list $share $margin $slack] {
                    number $value $where
                }

                # The budget that the run judged against, from the share and the margin
                set budget [format %.3f [expr {$side eq "max" ? $share + $margin : $share - $margin}]]
                if {[dict exists $budgets $port $side] && abs([dict get $budgets $port $side] - $budget) > 0.0015} {
                    fail "$where: $port has budgets [dict get $budgets $port $side] and $budget ns (-$side)"
                }
                dict set budgets $port $side $budget

                set at ${mode}_$corner:$port
                set entry [expr {[dict exists $figures $inst $port] ? [dict get $figures $inst $port] : {}}]
                keep_worst entry ${side}_margin $margin $at
                keep_worst entry [expr {$side eq "max" ? "setup" : "hold"}] $slack $at
                dict set figures $inst $port $entry
            }
        }
        foreach corner $corners {
            foreach side {setup hold} {
                if {![dict exists $design $mode $corner $side]} {
                    fail "no whole-design $side slack of $mode at $corner in $folder"
                }
            }
        }
    }
    if {![dict size $bits]} {
        fail "no port record in $folder"
    }

    # A bus is one row when every bit has the same budgets
    set rows {}
    foreach key [lsort -index 0 [lsort -index 1 [dict keys $bits]]] {
        lassign $key base way
        set names [lsort -dictionary [dict keys [dict get $bits $key [lindex $instances 0]]]]
        foreach inst $instances {
            if {![dict exists $bits $key $inst]} {
                fail "$base has no record in $inst"
            }
            if {[lsort -dictionary [dict keys [dict get $bits $key $inst]]] ne $names} {
                fail "$base has other bits in $inst than in [lindex $instances 0]"
            }
        }
        # Bits with no timed path take no part in the grouping
        set uniform 1
        foreach side {max min} {
            set values {}
            foreach name $names {
                if {[dict exists $budgets $name $side]} {
                    lappend values [dict get $budgets $name $side]
                }
            }
            if {[llength [lsort -unique $values]] > 1} {
                set uniform 0
            }
        }
        if {$uniform} {
            set groups [list $base $names]
        } else {
            set groups [concat {*}[lmap name $names {list $name [list $name]}]]
        }
        foreach {label members} $groups {
            set untimed 0
            foreach name $members {
                if {![dict exists $budgets $name]} {
                    incr untimed
                }
            }
            foreach side {max min} {
                set budget_$side -
                foreach name $members {
                    if {[dict exists $budgets $name $side]} {
                        set budget_$side [dict get $budgets $name $side]
                    }
                }
            }
            foreach inst $instances {
                set entry {}
                foreach name $members {
                    if {![dict exists $figures $inst $name]} {
                        continue
                    }
                    dict for {figure worst} [dict get $figures $inst $name] {
                        keep_worst entry $figure {*}$worst
                    }
                }
                set row [list port $label [expr {$way eq "input" ? "in" : "out"}] [llength $members] $untimed $inst \
                             $budget_max $budget_min]
                foreach figure {max_margin min_margin setup hold} {
                    if {[dict exists $entry $figure]} {
                        lassign [dict get $entry $figure] value at
                        lappend row [format %.4f $value] $at
                    } else {
                        lappend row - -
                    }
                }
                lappend rows $row
            }
        }
    }

    set handle [open $table w]
    puts $handle "# [string repeat = 76]"
    puts $handle "# [file tail $table]  worst flat figures of every cluster port"
    puts $handle "# [string repeat = 76]"
    puts $handle "#"
    puts $handle "# Generated by scripts/budget_record.tcl (make LEVEL=acq_top budget-ports)"
    puts $handle "# from the flat timing records of one run. Do not edit."
    puts $handle "#"
    foreach line [split [string trim $source] \n] {
        puts $handle "# source: $line"
    }
    puts $handle "#"
    puts $handle "# Budgets follow from each path's share and margin. Each figure is the worst"
    puts $handle "# over the row's bits, the three modes and both corners, in ns, with the"
    puts $handle "# mode, corner and bit that gave it. Untimed counts the bits with no"
    puts $handle "# timed path in any mode."
    puts $handle ""
    set lines {{design mode corner setup hold}}
    foreach mode $modes {
        foreach corner $corners {
            lappend lines [list design $mode $corner [dict get $design $mode $corner setup] \
                               [dict get $design $mode $corner hold]]
        }
    }
    puts $handle [join [aligned $lines] \n]
    puts $handle ""
    puts $handle [join [aligned [concat [list [concat kind $columns]] $rows]] \n]
    close $handle
}

# ----------------------------------------------------------------------------
# Reading a table back
# ----------------------------------------------------------------------------

proc read_ports {table} {
    global modes corners instances columns

    if {![file exists $table]} {
        fail "no table $table"
    }
    set handle [open $table]
    set text [read $handle]
    close $handle

    set result [dict create source {} design {} ports {} order {}]
    set count 0
    foreach line [split $text \n] {
        incr count
        set where "$table line $count"
        if {[regexp {^# source: (.*)$} $line -> source]} {
            dict lappend result source $source
            continue
        }
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch [lindex $fields 0] {
            design {
                if {[llength $fields] != 5} {
                    fail "$where: unread design row"
                }
                lassign $fields - mode corner setup hold
                if {$mode eq "mode"} {
                    continue
                }
                if {$mode ni $modes || $corner ni $corners} {
                    fail "$where: unknown mode or corner"
                }
                dict set result design $mode $corner [list [number $setup $where] [number $hold $where]]
            }
            kind {
                if {[join [lrange $fields 1 end]] ne [join $columns]} {
                    fail "$where: unexpected column names"
                }
            }
            port {
                if {[llength $fields] != [llength $columns] + 1} {
                    fail "$where: [llength $fields] fields, not [expr {[llength $columns] + 1}]"
                }
                set row {}
                foreach name $columns value [lrange $fields 1 end] {
                    dict set row $name $value
                }
                foreach name {budget_max budget_min max_margin min_margin setup hold} {
                    if {[dict get $row $name] ne "-"} {
                        number [dict get $row $name] $where
                    }
                }
                if {[dict get $row instance] ni $instances} {
                    fail "$where: unknown instance [dict get $row instance]"
                }
                set key [list [dict get $row port] [dict get $row dir]]
                if {![dict exists $result ports $key]} {
                    dict lappend result order $key
                }
                dict set result ports $key [dict get $row instance] $row
            }
            default {
                fail "$where: unread row '$line'"
            }
        }
    }
    if {![llength [dict get $result source]]} {
        fail "$table names no source run"
    }
    foreach mode $modes {
        foreach corner $corners {
            if {![dict exists $result design $mode $corner]} {
                fail "$table has no whole-design slack of $mode at $corner"
            }
        }
    }
    if {![llength [dict get $result order]]} {
        fail "$table holds no port"
    }
    foreach key [dict get $result order] {
        foreach inst $instances {
            if {![dict exists $result ports $key $inst]} {
                fail "$table has no row of [lindex $key 0] in $inst"
            }
        }
    }
    return $result
}

# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

# A reStructuredText simple table
proc simple_table {header rows} {
    set lines [aligned [concat [list $header] $rows]]
    set widths [lmap field $header {string length $field}]
    foreach row $rows {
        set column 0
        foreach field $row {
            if {[string length $field] > [lindex $widths $column]} {
                lset widths $column [string length $field]
            }
            incr column
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    return [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n]
}

proc figure {value} {
    if {$value eq "-"} {
        return -
    }
    format %.3f $value
}

# Mode and corner of a place such as func_fast:chan_i[1]
proc place {at} {
    if {$at eq "-"} {
        return -
    }
    string map {_ " "} [lindex [split $at :] 0]
}

proc row_of {table key inst} {
    if {[dict exists $table ports $key $inst]} {
        return [dict get $table ports $key $inst]
    }
    return {}
}

proc field {row name} {
    if {[dict exists $row $name]} {
        return [dict get $row $name]
    }
    return -
}

# The worst of one figure over every port of one instance
proc instance_worst {table inst name} {
    set worst ""
    dict for {key rows} [dict get $table ports] {
        set value [dict get $rows $inst $name]
        if {$value ne "-" && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    if {$worst eq ""} {
        return -
    }
    format %.3f $worst
}

proc write_document {before_file after_file document} {
    global modes corners instances

    set before [read_ports $before_file]
    set after  [read_ports $after_file]

    set keys [dict get $after order]
    foreach key [dict get $before order] {
        if {$key ni $keys} {
            lappend keys $key
        }
    }
    set keys [concat [lsort -index 0 [lsearch -all -inline -index 1 $keys in]] \
                     [lsort -index 0 [lsearch -all -inline -index 1 $keys out]]]

    set text {}
    lappend text ".. [string repeat = 75]"
    lappend text ".. [file tail $document]  cluster port budgets against flat slack"
    lappend text ".. [string repeat = 75]"
    lappend text ""
    lappend text ".. Generated by scripts/budget_record.tcl (make LEVEL=acq_top budget-record)"
    lappend text "   from $before_file and $after_file. Do not edit."
    lappend text ""
    lappend text "=============================================="
    lappend text "Cluster port budgets against flat slack"
    lappend text "=============================================="
    lappend text ""

    # Budgets and runs
    lappend text "1. Budgets"
    lappend text "=========="
    lappend text ""
    lappend text "Every data port of the search cluster has a maximum and a minimum delay"
    lappend text "budget for the top level, counted from the mean clock arrival at the"
    lappend text "cluster's registers. One constraint set serves all four instances"
    lappend text "(u_cluster_0 to u_cluster_3), so each budget is checked by flat timing in"
    lappend text "every instance, with both levels' final netlists and extracted parasitics,"
    lappend text "in func, shift and capture at the slow and fast corners. The margin of a"
    lappend text "maximum budget is the budget less the top's share of the path, and the"
    lappend text "margin of a minimum budget is the top's share less the budget. A negative"
    lappend text "margin is a miss. Setup and hold are the flat slack of the port's worst"
    lappend text "path. Each figure is the worst over the port's bits, the three modes and"
    lappend text "both corners, and the mode and corner that give it stand beside it. All"
    lappend text "figures are in ns, and only ports with a budget are listed."
    lappend text ""
    lappend text "The figures come from two flat runs:"
    lappend text ""
    foreach {label table} [list before $before after $after] {
        lappend text "- $label: [join [dict get $table source] { }]"
    }
    lappend text ""

    # Rebudget
    lappend text "2. Rebudget"
    lappend text "==========="
    lappend text ""
    lappend text "The budgets were moved once between the two runs. The following table"
    lappend text "gives both sets."
    lappend text ""
    set rows {}
    foreach key $keys {
        lassign $key port dir
        set old [row_of $before $key [lindex $instances 0]]
        set new [row_of $after $key [lindex $instances 0]]
        set bits [expr {$new ne {} ? [dict get $new bits] : [dict get $old bits]}]
        set moved {}
        foreach side {max min} {
            if {[figure [field $old budget_$side]] ne [figure [field $new budget_$side]]} {
                lappend moved $side
            }
        }
        set moved [expr {[llength $moved] ? [join $moved " and "] : "none"}]
        lappend rows [list $port $dir $bits [figure [field $old budget_max]] [figure [field $old budget_min]] \
                          [figure [field $new budget_max]] [figure [field $new budget_min]] $moved]
    }
    lappend text [simple_table {Port Dir Bits "Max before" "Min before" "Max after" "Min after" Moved} $rows]
    lappend text ""

    lappend text "2.1 Worst margins"
    lappend text "-----------------"
    lappend text ""
    lappend text "The worst margin and flat slack of each instance over every port are"
    lappend text "given below, before and after the rebudget."
    lappend text ""
    set rows {}
    foreach inst $instances {
        set row [list $inst]
        foreach name {max_margin min_margin setup hold} {
            lappend row [instance_worst $before $inst $name] [instance_worst $after $inst $name]
        }
        lappend rows $row
    }
    lappend text [simple_table {Instance "Max before" "Max after" "Min before" "Min after" \
                                 "Setup before" "Setup after" "Hold before" "Hold after"} $rows]
    lappend text ""
    lappend text "The whole design's flat slack in each mode and corner is given below."
    lappend text ""
    set rows {}
    foreach mode $modes {
        foreach corner $corners {
            lassign [dict get $before design $mode $corner] setup_before hold_before
            lassign [dict get $after design $mode $corner] setup_after hold_after
            lappend rows [list $mode $corner [figure $setup_before] [figure $setup_after] \
                              [figure $hold_before] [figure $hold_after]]
        }
    }
    lappend text [simple_table {Mode Corner "Setup before" "Setup after" "Hold before" "Hold after"} $rows]
    lappend text ""

    set number 1
    foreach inst $instances {
        incr number
        set title "2.$number Margins in $inst"
        lappend text $title
        lappend text [string repeat - [string length $title]]
        lappend text ""
        lappend text "The margins of every port of $inst before and after the rebudget are"
        lappend text "given below."
        lappend text ""
        set rows {}
        foreach key $keys {
            set old [row_of $before $key $inst]
            set new [row_of $after $key $inst]
            set row [list [lindex $key 0]]
            foreach name {max min} {
                foreach entry [list $old $new] {
                    lappend row [figure [field $entry ${name}_margin]] [place [field $entry ${name}_at]]
                }
            }
            lappend rows $row
        }
        lappend text [simple_table {Port "Max before" At "Max after" At "Min before" At "Min after" At} $rows]
        lappend text ""
    }

    # Hand-off table
    lappend text "3. Budgets against flat slack"
    lappend text "============================="
    lappend text ""
    lappend text "The budgets of the constraint set as handed over are given below against"
    lappend text "flat timing of the final layouts, one table for each instance."
    set partial {}
    foreach key $keys {
        set entry [row_of $after $key [lindex $instances 0]]
        if {$entry ne {} && [dict get $entry untimed] > 0} {
            lappend partial "[lindex $key 0] ([dict get $entry untimed] of [dict get $entry bits])"
        }
    }
    if {[llength $partial]} {
        lappend text "The figures of a bus leave out its bits that have no timed path in any"
        lappend text "mode, which are these: [join $partial {, }]."
    }
    lappend text ""
    set misses {}
    set number 0
    foreach inst $instances {
        incr number
        set title "3.$number $inst"
        lappend text $title
        lappend text [string repeat - [string length $title]]
        lappend text ""
        lappend text "The budgets, margins and flat slack of every port of $inst are given"
        lappend text "below."
        lappend text ""
        set rows {}
        foreach key $keys {
            set entry [row_of $after $key $inst]
            if {$entry eq {}} {
                continue
            }
            set row [list [lindex $key 0] [lindex $key 1] [figure [field $entry budget_max]] \
                         [figure [field $entry budget_min]]]
            foreach {name at} {max_margin max_at min_margin min_at setup setup_at hold hold_at} {
                set value [field $entry $name]
                lappend row [figure $value] [place [field $entry $at]]
                if {$value ne "-" && $value < 0} {
                    lappend misses [list [lindex $key 0] $inst $name [figure $value] [place [field $entry $at]] \
                                        [lindex [split [field $entry $at] :] 1]]
                }
            }
            lappend rows $row
        }
        lappend text [simple_table {Port Dir Max Min "Max margin" At "Min margin" At Setup At Hold At} $rows]
        lappend text ""
    }

    set title "3.[incr number] Misses"
    lappend text $title
    lappend text [string repeat - [string length $title]]
    lappend text ""
    if {[llength $misses]} {
        lappend text "The following budgets and slacks are missed in the final layouts."
        lappend text ""
        set names {max_margin "max budget" min_margin "min budget" setup "setup slack" hold "hold slack"}
        set rows [lmap miss $misses {
            lassign $miss port inst name value at bit
            list $port $inst [dict get $names $name] $value $at $bit
        }]
        lappend text [simple_table {Port Instance Figure Value At Bit} $rows]
    } else {
        lappend text "Every port meets both budgets in all four instances, and none has"
        lappend text "negative flat setup or hold slack."
    }
    lappend text ""

    set handle [open $document w]
    puts -nonewline $handle [join $text \n]
    close $handle
}

# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

switch [lindex $argv 0] {
    ports {
        if {[llength $argv] != 4} {
            fail "usage: ports FLAT_DIR TABLE SOURCE"
        }
        write_ports {*}[lrange $argv 1 end]
    }
    document {
        if {[llength $argv] != 4} {
            fail "usage: document BEFORE AFTER DOCUMENT"
        }
        write_document {*}[lrange $argv 1 end]
    }
    default {
        fail "usage: budget_record.tcl ports FLAT_DIR TABLE SOURCE | document BEFORE AFTER DOCUMENT"
    }
}
