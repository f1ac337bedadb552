lassign $argv summary_file pending_file design
if {$design eq ""} { set design mxu }

# A listed end may read this much worse than its row's figure. The summary and the rows give slack
# to 0.1 ps, so the same path can print one step apart after a rebuild that moves it by less. Both
# are compared in steps of 0.1 ps.
set tolerance_ps 0.1

# the summary: a figure or an end name a line, and the failing ends of each slack figure
set handle [open $summary_file]
set figures {}
set failing {}
foreach line [split [read $handle] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 2} {
        dict set figures {*}$fields
    } elseif {[llength $fields] == 3 && [string match *_failing [lindex $fields 0]]} {
        dict lappend failing {*}$fields
    }
}
close $handle

# Open items of the sign-off: the key, then the reason. A row for slack names its end and the
# flow's figure in the reason as "end NAME at SLACK ps".
set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set end ""
        set slack ""
        regexp {\mend (\S+) at ([-+]?[0-9]+(?:\.[0-9]+)?) ps\M} $line -> end slack
        lappend pending [list [lindex [split $line] 0] $end $slack]
    }
    close $handle
}

# A pending key names a sign-off check or one of its items, and may hold globs. A key under the
# name flow-DESIGN is the project's own: the flow's timer reads an end worse than sign-off does,
# and the row says by how much.
proc rows_for {key} {
    set own "flow-$::design:[join [lrange [split $key :] 1 end] :]"
    set rows {}
    foreach row $::pending {
        set entry [lindex $row 0]
        lassign [split $entry :] name check item
        if {$entry eq $own || [string match $entry $key] || [string match $key $entry] ||
            ($item eq "" && [string match $name $::design] && [string match "$::design:$check:*" $key])} {
            lappend rows $row
        }
    }
    return $rows
}

set failures 0
proc fail {text} {
    puts "FAIL  $text"
    incr ::failures
}

proc figure {name} {
    if {![dict exists $::figures $name]} {
        fail "$name missing from the route summary"
        return ""
    }
    dict get $::figures $name
}

# a count that must be zero, or whose key is listed
proc judge_count {name key text} {
    set value [figure $name]
    if {$value eq ""} return
    if {$value == 0} {
        puts [format "pass  %-20s %s" $name $value]
    } elseif {[llength [rows_for $key]]} {
        puts [format "open  %-20s %s, listed as %s" $name $value $key]
    } else {
        fail [format "%-20s %s: %s" $name $value $text]
    }
}

# Negative slack passes only where every failing end has a row of its key that names it, and
# reads no worse than that row's figure.
proc judge_slack {prefix key text} {
    set value [figure ${prefix}_wns_ps]
    set worst_end [figure ${prefix}_wns_end]
    if {$value eq "" || $worst_end eq ""} return
    if {$value >= 0} {
        puts [format "pass  %-20s %s at %s" ${prefix}_wns_ps $value $worst_end]
        return
    }
    set count [figure ${prefix}_failing_ends]
    if {$count eq ""} return
    set ends [expr {[dict exists $::failing ${prefix}_failing] ? [dict get $::failing ${prefix}_failing] : {}}]
    if {$count < 1 || $count > [llength $ends] / 2} {
        fail [format "%-20s %s: %s, %d failing ends and the summary names %d" ${prefix}_wns_ps $value $text $count [expr {[llength $ends] / 2}]]
    }
    set rows [rows_for $key]
    foreach {end slack} $ends {
        set listed ""
        foreach row $rows {
            lassign $row entry row_end row_slack
            if {$row_end eq $end && ($listed eq "" || $row_slack < [lindex $listed 2])} { set listed $row }
        }
        if {$listed eq ""} {
            fail [format "%-20s %s at %s: %s, no row of %s names this end" ${prefix}_wns_ps $slack $end $text $key]
            continue
        }
        lassign $listed entry row_end row_slack
        if {round(10 * ($row_slack - $slack)) > round(10 * $::tolerance_ps)} {
            fail [format "%-20s %s at %s: %s, worse than %s ps listed as %s" ${prefix}_wns_ps $slack $end $text $row_slack $entry]
        } else {
            puts [format "open  %-20s %s at %s, listed at %s ps as %s" ${prefix}_wns_ps $slack $end $row_slack $entry]
        }
    }
}

judge_count unrouted_nets $design:routing:opens "signal nets without wires"
judge_count drc_count $design:routing:rules "violations left by the router"
# setup at SS into output ports and into every other end apart, where the summary has them
foreach {scene corner} {slow SS fast FF} {
    if {$scene eq "slow" && [dict exists $figures slow_output_wns_ps]} {
        judge_slack slow_internal $design:slack:setup/func/$corner "negative setup slack at $corner"
        judge_slack slow_output $design:slack:output_setup/func/$corner "negative output setup slack at $corner"
    } else {
        judge_slack $scene $design:slack:setup/func/$corner "negative setup slack at $corner"
    }
    judge_slack ${scene}_hold $design:slack:hold/func/$corner "negative hold slack at $corner"
}

puts "[expr {$failures ? "FAILED" : "passed"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
