lassign $argv summary_file pending_file design
if {$design eq ""} { set design mxu }

set handle [open $summary_file]
set figures {}
foreach line [split [read $handle] \n] {
    if {[llength $line] == 2} { dict set figures {*}$line }
}
close $handle

# open items of the sign-off: key, then the reason
set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend pending [lindex [split $line] 0]
    }
    close $handle
}

# A pending key names a sign-off check or one of its items, and may hold globs. A key under the
# name flow-DESIGN is the project's own: the flow's timer reads an end worse than sign-off does,
# and the row says by how much.
proc listed {key} {
    if {"flow-$::design:[join [lrange [split $key :] 1 end] :]" in $::pending} { return 1 }
    foreach entry $::pending {
        if {[string match $entry $key] || [string match $key $entry]} { return 1 }
        lassign [split $entry :] name check item
        if {$item eq "" && [string match $name $::design] && [string match "$::design:$check:*" $key]} { return 1 }
    }
    return 0
}

set failures 0
proc judge {figure bad key text} {
    if {![dict exists $::figures $figure]} {
        puts "FAIL  $figure missing from the route summary"
        incr ::failures
        return
    }
    set value [dict get $::figures $figure]
    if {![expr $bad]} {
        puts [format "pass  %-20s %s" $figure $value]
    } elseif {[listed $key]} {
        puts [format "open  %-20s %s, listed as %s" $figure $value $key]
    } else {
        puts [format "FAIL  %-20s %s: %s" $figure $value $text]
        incr ::failures
    }
}

judge unrouted_nets {$value > 0} $design:routing:opens "signal nets without wires"
judge drc_count {$value > 0} $design:routing:rules "violations left by the router"
# setup at SS into output ports and into every other end apart, where the summary has them
foreach {scene corner} {slow SS fast FF} {
    if {$scene eq "slow" && [dict exists $figures slow_output_wns_ps]} {
        judge slow_internal_wns_ps {$value < 0} $design:slack:setup/func/$corner "negative setup slack at $corner"
        judge slow_output_wns_ps {$value < 0} $design:slack:output_setup/func/$corner "negative output setup slack at $corner"
    } else {
        judge ${scene}_wns_ps {$value < 0} $design:slack:setup/func/$corner "negative setup slack at $corner"
    }
    judge ${scene}_hold_wns_ps {$value < 0} $design:slack:hold/func/$corner "negative hold slack at $corner"
}

puts "[expr {$failures ? "FAILED" : "passed"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
