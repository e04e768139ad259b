# ============================================================================
# cone.tcl  register fan-in cones of a synthesized netlist
# ============================================================================

# Registers whose next state follows the late bound: the count saturates one
# past it, and the late flag and TIME_VALID read the bound itself
set late_registers {since_epoch\[[0-9]+\] epoch_late time_valid}

proc late_register {name} {
    foreach pattern $::late_registers {
        if {[regexp "^${pattern}\$" $name]} {
            return 1
        }
    }
    return 0
}

# Register name of a flop instance: the source name before synthesis's suffix,
# without escapes or the hierarchy prefix
proc register_name {instance {prefix ""}} {
    set name [lindex [split [string map {\\ ""} $instance] \$] 0]
    if {[string match $prefix* $name]} {
        set name [string range $name [string length $prefix] end]
    }
    return $name
}

# ----------------------------------------------------------------------------
# Liberty output pins
# ----------------------------------------------------------------------------

# Cell name to its output pins, read from a Liberty file
proc liberty_outputs {liberty} {
    set handle [open $liberty]
    set outputs [dict create]
    set cell ""
    set pin ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
            dict set outputs $cell {}
        } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
        } elseif {$cell ne "" && [regexp {^\s*direction\s*:\s*"?output"?} $line]} {
            dict lappend outputs $cell $pin
        }
    }
    close $handle
    return $outputs
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Cells of a flat netlist: instance name to {master {pin net ...}}, net names
# without escapes
proc read_cells {netlist} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    set cells [dict create]
    foreach {match master name body} [regexp -all -inline {(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);} $text] {
        set pins {}
        foreach {connection pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $body] {
            lappend pins $pin [string trim [string map {\\ ""} $net]]
        }
        dict set cells [string map {\\ ""} $name] [list $master $pins]
    }
    return $cells
}

# Net to its driving cell, and cell to its input nets
proc net_drivers {cells outputs} {
    set drivers [dict create]
    dict for {name cell} $cells {
        lassign $cell master pins
        foreach {pin net} $pins {
            if {$pin in [dict get $outputs $master]} {
                dict set drivers $net $name
            }
        }
    }
    return $drivers
}

proc sequential {master} {
    regexp {^sg13g2_(s?dfr|s?dlh|s?dll|sdf)} $master
}

# Combinational cells behind the given nets, back to flops and ports
proc fanin_cone {cells outputs drivers nets} {
    set cone [dict create]
    set pending $nets
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {![dict exists $drivers $net]} {
            continue
        }
        set name [dict get $drivers $net]
        lassign [dict get $cells $name] master pins
        if {[dict exists $cone $name] || [sequential $master]} {
            continue
        }
        dict set cone $name 1
        foreach {pin input} $pins {
            if {$pin ni [dict get $outputs $master]} {
                lappend pending $input
            }
        }
    }
    dict keys $cone
}

# The late registers' flops and the nets at their D pins
proc late_flops {cells {prefix ""}} {
    set flops [dict create]
    dict for {name cell} $cells {
        lassign $cell master pins
        set register [register_name $name $prefix]
        if {[sequential $master] && [string match $prefix* $name] && [late_register $register]} {
            dict set flops $register [dict get $pins D]
        }
    }
    return $flops
}

# Nets that a set of cells drives, and the nets outside it that it reads
proc cone_nets {cells outputs cone} {
    set driven [dict create]
    set read [dict create]
    foreach name $cone {
        lassign [dict get $cells $name] master pins
        foreach {pin net} $pins {
            if {$pin in [dict get $outputs $master]} {
                dict set driven $net 1
            } else {
                dict set read $net 1
            }
        }
    }
    set leaves {}
    foreach net [dict keys $read] {
        if {![dict exists $driven $net]} {
            lappend leaves $net
        }
    }
    list [dict keys $driven] $leaves
}
