# ============================================================================
# final.tcl  acq_top fill, checks and hand-off netlist and parasitics
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_stage
read_timing_built

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $fill_masters
global_connect
check_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $stage_out/antenna.txt
set faults [count_wiring_faults]
detailed_route -check_only -output_drc $stage_out/drc.rpt

save_stage
write_verilog $stage_out/$level.v

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# From the port through its buffers: the levels, the widest fanout and the sinks
set block   [ord::get_db_block]
set nets    [list [[$block findBTerm scan_en] getNet]]
set levels  0
set widest  0
set sinks   0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst [$iterm getInst]
            if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm X] getNet]
            } else {
                incr sinks
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr levels
}
set record [open $stage_out/scan_enable.txt w]
puts $record [format "%-24s %d" levels $levels]
puts $record [format "%-24s %d" widest_fanout $widest]
puts $record [format "%-24s %d" sinks $sinks]
close $record

# ----------------------------------------------------------------------------
# Hand-off parasitics and records
# ----------------------------------------------------------------------------

extract_level_parasitics
write_spef $stage_out/$level.spef
write_sdc $stage_out/$level.sdc
source [file join [file dirname [info script]] .. common report.tcl]

# The router marks each trk_ pin on the L's notch edges as touching the
# outside of the die; sign-off's own routing check passes them. Those markers,
# named by a trk_ port's net and lying on that port's pin, are counted apart
# from every other marker.
set dbu [$block getDbUnitsPerMicron]
set route_markers 0
set notch_markers 0
set nets {}
set handle [open $stage_out/drc.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type} $line]} {
        incr route_markers
        set nets {}
    } elseif {[regexp {^\s*srcs:} $line]} {
        set nets [regexp -all -inline {net:trk_[^\s]+} $line]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        set on_pin 0
        foreach source $nets {
            set bterm [$block findBTerm [string map {\\ {}} [string range $source 4 end]]]
            if {$bterm eq "NULL"} {
                continue
            }
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {$x0 * $dbu <= [$box xMax] + $dbu && $x1 * $dbu >= [$box xMin] - $dbu &&
                        $y0 * $dbu <= [$box yMax] + $dbu && $y1 * $dbu >= [$box yMin] - $dbu} {
                        set on_pin 1
                    }
                }
            }
        }
        incr notch_markers $on_pin
        set nets {}
    }
}
close $handle

set summary [open $stage_out/summary.txt a]
puts $summary [format "%-24s %d" route_markers $route_markers]
puts $summary [format "%-24s %d" route_markers_notch $notch_markers]
puts $summary [format "%-24s %d" route_markers_other [expr {$route_markers - $notch_markers}]]
puts $summary [format "%-24s %d" wiring_faults $faults]
close $summary
