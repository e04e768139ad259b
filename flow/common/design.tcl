# ============================================================================
# design.tcl  kit views, level and stage folders
# ============================================================================

set level     $::env(LEVEL)
set top       $::env(TOP)
set stage_in  $::env(STAGE_IN)
set stage_out $::env(STAGE_OUT)
file mkdir $stage_out

set_thread_count $::env(THREADS)

# Steps that the layout tool offers beyond OpenROAD's commands
source $::env(LAYOUT_PROCS)

# Liberty of one corner: the slow one unless a stage names another
proc read_libraries {} {
    set libraries $::env(LIBS_slow)
    if {[info exists ::env(LIBS)] && $::env(LIBS) ne ""} {
        set libraries $::env(LIBS)
    }
    foreach library [concat $libraries $::env(EXTRA_LIBS)] {
        read_liberty $library
    }
}

# The netlist of synthesis, with every view that it needs
proc read_netlist {netlist} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef [concat $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
        read_lef $lef
    }
    read_libraries
    read_verilog $netlist
    link_design $::top
}

# The database of the stage before
proc read_stage {} {
    read_db $::stage_in/$::level.odb
    read_libraries
}

# Views of a block below come as NAME_slow.lib, with its other corners beside it
proc corner_views {corner} {
    lmap library $::env(EXTRA_LIBS) {
        regsub {_slow\.lib$} $library _$corner.lib
    }
}

# The database of the stage before, timed at the slow and the fast corner, so
# that repairs hold at both
proc read_stage_corners {} {
    read_db $::stage_in/$::level.odb
    set ::stage_corners {slow fast}
    define_corners {*}$::stage_corners
    foreach corner {slow fast} {
        foreach library [concat $::env(LIBS_$corner) [corner_views $corner]] {
            read_liberty -corner $corner $library
        }
    }
}

proc write_stage {} {
    write_db $::stage_out/$::level.odb
}
