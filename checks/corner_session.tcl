# One corner of the routed layout in a session of its own, as sign-off times it: the corner's
# cell and macro Liberty, the final database, the corner's extraction and the layout's constraints
# against the built tree.
source [file join [file dirname [info script]] .. flow common.tcl]

proc open_corner_session {corner db spef} {
    foreach file [list $db $spef] {
        if {![file exists $file]} { error "missing $file" }
    }
    if {$corner ni {SS TT FF}} { error "unknown corner $corner" }
    set lib_dir $::platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] end]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] end]
        }
    }
    foreach macro $::macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
    read_db $db
    read_spef $spef
    set ::clock_tree_built 1
    read_constraints
}
