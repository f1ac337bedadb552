source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] vt_budget.tcl]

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

# Port budgets are read on the ideal edge, and restated against the tree once it is built.
proc read_constraints {} {
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set ::clock_tree_built 0
    read_sdc $::env(SDC_FILE)
    set ::clock_tree_built $built
    source $::platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    if {$built} {
        set_propagated_clock [all_clocks]
        align_port_references
    }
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


# The router's timer counts an output's reference register at its early arrival for setup and
# its late arrival for hold, with the reconvergence credit, where sign-off does the reverse. The
# budgets of the clocks that count from the registers' mean arrival are therefore read on the
# ideal edge. Inputs then take the reference register as the constraints give it, and outputs
# the reference register's latency as sign-off counts it, late at the slow corner for setup and
# early at the fast corner for hold. With both corners loaded, the outputs' setup at the fast
# corner and hold at the slow corner, which never bind, read optimistic. The output budgets
# are restated whenever the parasitics change.
proc align_port_references {} {
    set first [expr {![info exists ::port_budgets]}]
    if {$first} {
        set file [file join $::report_dir port_budgets.sdc]
        write_sdc -no_timestamp $file
        set ::port_budgets {}
        set input [open $file]
        while {[gets $input line] >= 0} {
            if {![regexp {^set_(input|output)_delay } $line]} continue
            if {[string match "*-reference_pin*" $line]} {
                error "align_port_references: the constraints were read against the built tree: $line"
            }
            if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(max|min)( -add_delay)? \[get_ports \{(.+)\}\]$} $line -> direction delay clock side - port]} {
                error "align_port_references: unread line in $file: $line"
            }
            if {$clock ni $::budget_clocks} continue
            dict set ::port_budgets [list $direction $port] $side [list $delay $clock]
        }
        close $input
        if {![dict size $::port_budgets]} { error "align_port_references: no port budget found" }
    }

    set scenes [lmap scene [sta::scenes] { $scene name }]
    set scene_for [dict create max [expr {"slow" in $scenes ? "slow" : [lindex $scenes 0]}] \
        min [expr {"fast" in $scenes ? "fast" : [lindex $scenes 0]}]]
    set reference {}
    set latency {}
    foreach clock $::budget_clocks {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        if {$at < 0} { error "align_port_references: $clock has no reference register" }
        set pin [lindex $words $at+1]
        dict set reference $clock $pin
        foreach side {max min} {
            with_output_to_variable text [list report_arrival -scene [dict get $scene_for $side] -digits 6 $pin]
            if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
                error "align_port_references: no arrival of $clock at [get_full_name $pin]"
            }
            dict set latency $clock $side [expr {$side eq "max" ? $late : $early}]
        }
        puts [format "port budgets of %s from %s: late %.1f ps at %s, early %.1f ps at %s" $clock [get_full_name $pin] \
            [dict get $latency $clock max] [dict get $scene_for max] [dict get $latency $clock min] [dict get $scene_for min]]
    }

    dict for {key sides} $::port_budgets {
        lassign $key direction port
        if {$direction eq "input" && !$first} continue
        set object [get_ports $port]
        dict for {side item} $sides {
            lassign $item delay clock
            unset_${direction}_delay -clock $clock -$side $object
            if {$direction eq "input"} {
                set_input_delay $delay -clock $clock -reference_pin [dict get $reference $clock] -$side -add_delay $object
            } else {
                set_output_delay [expr {$delay - [dict get $latency $clock $side]}] -clock $clock -$side -add_delay $object
            }
        }
    }
}
