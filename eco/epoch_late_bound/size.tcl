# ============================================================================
# size.tcl  changed cone of the epoch monitor, released against patched
# ============================================================================

# tclsh size.tcl LIBERTY RELEASED.v PATCHED.v RECORD
lassign $argv liberty released patched record
source [file join [file dirname [info script]] cone.tcl]

set outputs [liberty_outputs $liberty]

foreach version {released patched} {
    set cells [read_cells [set $version]]
    set drivers [net_drivers $cells $outputs]
    set flops [late_flops $cells]
    set cone [fanin_cone $cells $outputs $drivers [dict values $flops]]
    lassign [cone_nets $cells $outputs $cone] driven leaves
    dict set size $version flops [dict size $flops]
    dict set size $version cells [llength $cone]
    dict set size $version nets [llength $driven]
    dict set size $version leaves [llength $leaves]
}

# The layout loses the released cone and gains the patched one. The nets
# that either cone drives lose or gain all their wire, and every register
# output that the patched cone reads gains loads, so it is routed again.
set added    [dict get $size patched cells]
set removed  [dict get $size released cells]
set rerouted [expr {[dict get $size patched nets] + [dict get $size released nets] + [dict get $size patched leaves]}]

set handle [open $record w]
puts $handle [format "%-20s %9s %9s" figure released patched]
foreach figure {flops cells nets leaves} {
    puts $handle [format "%-20s %9d %9d" cone_$figure [dict get $size released $figure] [dict get $size patched $figure]]
}
puts $handle ""
puts $handle [format "%-20s %9d" cells_added $added]
puts $handle [format "%-20s %9d" cells_removed $removed]
puts $handle [format "%-20s %9d" nets_rerouted $rerouted]
close $handle
