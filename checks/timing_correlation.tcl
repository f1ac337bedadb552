source [file join [file dirname [info script]] corner_session.tcl]

# one corner a session, as sign-off times it
set corner $::env(CORNER)
set signoff_dir $::env(SIGNOFF_TIMING)
set facts $signoff_dir/func/$corner/sta.tsv
if {![file exists $facts]} { error "missing $facts" }
if {$corner ni {SS FF}} { error "the correlation covers SS and FF, not $corner" }
open_corner_session $corner $::env(CHECK_DB) $::env(CHECK_SPEF)

# sign-off's worst endpoints of each check
set worst {max {} min {}}
set ports {max {} min {}}
set input [open $facts]
while {[gets $input line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side kind - slack endpoint
    if {$kind ni {setup hold {output setup} {output hold}}} continue
    set table [expr {[string match output* $kind] ? "ports" : "worst"}]
    foreach name [lsort -unique [list worst $table]] {
        if {![dict exists [set $name] $side $endpoint] || $slack < [dict get [set $name] $side $endpoint]} {
            dict set $name $side $endpoint $slack
        }
    }
}
close $input
if {![dict size [dict get $worst max]] || ![dict size [dict get $worst min]]} { error "no slack rows in $facts" }

proc flow_slack {endpoint side} {
    set object [get_pins -quiet $endpoint]
    if {$object eq ""} { set object [get_ports -quiet $endpoint] }
    if {$object eq ""} { error "$endpoint is not in the layout" }
    set slack ""
    foreach path_end [find_timing_paths -to $object -path_delay $side -group_path_count 1] {
        set value [get_property $path_end slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
    }
    if {$slack eq ""} { error "no $side path to $endpoint" }
    return $slack
}

set out [open $::env(CHECK_OUT) w]
puts $out "corner\tcheck\tendpoint\tsignoff_ps\tflow_ps\tdifference_ps"
foreach {name side check count} {worst max setup 20 worst min hold 20 ports max {output setup} 10 ports min {output hold} 10} {
    set rows [lsort -real -stride 2 -index 1 [dict get [set $name] $side]]
    foreach {endpoint slack} [lrange $rows 0 [expr {2 * $count - 1}]] {
        set signoff_ps [expr {1000.0 * $slack}]
        set flow_ps [flow_slack $endpoint $side]
        puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $corner $check $endpoint $signoff_ps $flow_ps [expr {$flow_ps - $signoff_ps}]]
    }
}
close $out
