source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]

set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports
file mkdir $report_dir

proc read_libraries {} {
    set lib_dir $::platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
        foreach group {INVBUF SIMPLE AO OA} {
            read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        }
    }
    foreach macro $::macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
}

# slow and fast corners for repair after the clock tree, the macros' typical view in both
proc read_corner_libraries {} {
    define_corners slow fast
    set lib_dir $::platform/lib/NLDM
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {LVT RVT SLVT} {
            read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib]] end]
            foreach group {INVBUF SIMPLE AO OA} {
                read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]] end]
            }
        }
        foreach macro $::macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc read_layouts {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $::macro_masters {
        read_lef $::platform/lef/$macro.lef
    }
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

proc open_stage {name {corners slow}} {
    if {$corners eq "slow"} {
        read_libraries
    } else {
        read_corner_libraries
    }
    read_db $::flow_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::flow_dir/$name.odb
    write_def $::flow_dir/$name.def
}

