# Every setup endpoint's worst slack at one corner, in a session of its own as sign-off times it:
# the routed database, its extraction and the constraints named by SDC_FILE against the built tree
source [file join [file dirname [info script]] .. checks corner_session.tcl]

# a placed database (CHECK_SPEF=placement) is timed on ideal clocks and estimated wires at SS
set corner $::env(CORNER)
if {$::env(CHECK_SPEF) eq "placement"} {
    if {$corner ne "SS"} { error "period_report: a placed database is timed at SS only" }
    read_libraries
    read_db $::env(CHECK_DB)
    read_constraints
    estimate_parasitics -placement
} else {
    open_corner_session $corner $::env(CHECK_DB) $::env(CHECK_SPEF)
}

# each endpoint's worst path, those under the given slack (ps)
set limit $::env(SLACK_LIMIT_PS)
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
if {![llength $paths]} { error "period_report: no setup path found" }
set out [open $::env(CHECK_OUT) w]
puts $out "slack_ps\tendpoint\tstartpoint\tend_clock"
foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set clock [get_property $path endpoint_clock]
    puts $out [format "%.1f\t%s\t%s\t%s" [get_property $path slack] [get_full_name $end] [get_full_name $start] \
        [expr {$clock eq "" ? "-" : [get_name $clock]}]]
}
close $out
puts "period_report: [llength $paths] endpoints written"
puts "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
