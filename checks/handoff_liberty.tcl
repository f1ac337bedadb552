source flow/common.tcl

# One corner a session, on the layout after the ECO stage, for the Liberty view of that corner.
# The port delays become 0 at the port's own clock and the uncertainty 0, so that each figure
# reads like the view's arc: setup and hold against the clock edge at the clock port, and the
# clock-to-output delay.
set corner $::env(CHECK_CORNER)
set out_file $::env(CHECK_OUT)
foreach file [list $::env(CHECK_DB) $::env(CHECK_SPEF) $::env(CHECK_SDC)] {
    if {![file exists $file]} { error "missing $file" }
}

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] end]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] end]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# port delays on the ideal edge, so that none names a reference register
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# port groups and their clocks
set port_groups {
    axi {m_axi_*} clk
    descriptor {desc_*} clk
    walker {ptw_*} clk
    ahb {ahb_*} hclk
    tap {tms tdi tdo} tck
}

set out [open $out_file w]
puts $out "group\tport\tclock\tkind\tdata_edge\tclock_edge\tvalue_ps"

# worst slack of the paths that a search finds, or empty
proc worst_slack {args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc worst_arrival {args} {
    set worst ""
    set side [lindex $args [expr {[lsearch $args -path_delay] + 1}]]
    foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set arrival [get_property $path_end arrival]
        if {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} { set worst $arrival }
    }
    return $worst
}

foreach {group patterns clock_name} $port_groups {
    set clock [get_clocks $clock_name]
    set period [get_property $clock period]
    set inputs [get_ports -quiet $patterns -filter "direction == input"]
    set outputs [get_ports -quiet $patterns -filter "direction == output"]

    # Each input launches at the clock edge that it is checked against, so that setup spans one
    # period and hold none.
    foreach clock_edge {rise fall} {
        if {[llength $inputs] && $clock_edge eq "rise"} {
            set_input_delay 0 -clock $clock $inputs
        } elseif {[llength $inputs]} {
            unset_input_delay -clock $clock $inputs
            set_input_delay 0 -clock $clock -clock_fall $inputs
        }
        foreach port $inputs {
            foreach data_edge {rise fall} {
                set slack [worst_slack -${data_edge}_from $port -${clock_edge}_to $clock -path_delay max]
                if {$slack ne ""} {
                    puts $out [join [list $group [get_full_name $port] $clock_name setup $data_edge $clock_edge [format %.2f [expr {$period - $slack}]]] \t]
                }
                set slack [worst_slack -${data_edge}_from $port -${clock_edge}_to $clock -path_delay min]
                if {$slack ne ""} {
                    puts $out [join [list $group [get_full_name $port] $clock_name hold $data_edge $clock_edge [format %.2f [expr {-$slack}]]] \t]
                }
            }
        }
    }

    # clock-to-output: the arrival after the launching edge at the clock port
    if {[llength $outputs]} {
        set_output_delay 0 -clock $clock $outputs
    }
    foreach port $outputs {
        foreach clock_edge {rise fall} {
            set launch [expr {$clock_edge eq "rise" ? 0.0 : $period / 2.0}]
            foreach data_edge {rise fall} {
                foreach {kind side} {output_late max output_early min} {
                    set arrival [worst_arrival -${clock_edge}_from $clock -${data_edge}_to $port -path_delay $side]
                    if {$arrival ne ""} {
                        puts $out [join [list $group [get_full_name $port] $clock_name $kind $data_edge $clock_edge [format %.2f [expr {$arrival - $launch}]]] \t]
                    }
                }
            }
        }
    }
}
close $out
