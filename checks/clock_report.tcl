set flow [file join [file dirname [info script]] .. flow]
source $flow/common.tcl
source $flow/clocks.tcl

set stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
open_stage $stage both
set_propagated_clock [all_clocks]
if {[file exists $flow_dir/$stage.spef]} {
    read_spef $flow_dir/$stage.spef
} else {
    estimate_parasitics -placement
}

set failures 0
proc verdict {ok item text} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $item $text]
    if {!$ok} { incr ::failures }
}

set report [open $report_dir/clock_$stage.rpt w]
puts $report [format "%-6s %-6s %8s %8s %8s %8s %8s" clock corner sinks min_ps mean_ps max_ps skew_ps]

# registers of each clock at each corner
foreach clock {clk hclk tck} {
    set pins [register_clock_pins $clock]
    foreach scene {slow fast} {
        set times {}
        foreach pin $pins {
            set time [clock_arrival $pin $scene $clock]
            if {$time ne ""} { lappend times $time }
        }
        if {![llength $times]} {
            verdict 0 tree_$clock "no register of $clock has a propagated arrival at $scene"
            continue
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set average [mean $times]
        dict set means $clock $scene $average
        puts $report [format "%-6s %-6s %8d %8.1f %8.1f %8.1f %8.1f" $clock $scene [llength $times] $low $average $high [expr {$high - $low}]]
        verdict [expr {$low > 0}] tree_$clock [format "%s at %s: insertion %.1f to %.1f ps" $clock $scene $low $high]
    }
}

# the macros' early branch against the engine registers
puts $report ""
puts $report [format "%-6s %8s %8s %8s %8s" corner macros min_ps max_ps lead_ps]
foreach scene {slow fast} {
    set times {}
    foreach iterm [macro_clock_iterms] {
        set time [clock_arrival [get_pins [iterm_name $iterm]] $scene clk]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times] || ![dict exists $means clk $scene]} {
        verdict 0 macro_branch "no macro clock pin has an arrival at $scene"
        continue
    }
    set lead [expr {[dict get $means clk $scene] - [mean $times]}]
    puts $report [format "%-6s %8d %8.1f %8.1f %8.1f" $scene [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lead]
    if {$scene eq "fast"} {
        verdict [expr {abs($lead - $macro_clock_lead) <= $macro_clock_tolerance}] macro_branch \
            [format "macros %.1f ps ahead of the registers at fast, aim %d +- %d ps" $lead $macro_clock_lead $macro_clock_tolerance]
    } else {
        puts [format "info  macro_branch           macros %.1f ps ahead of the registers at slow" $lead]
    }
}
close $report

puts "[expr {$failures ? "FAILED" : "passed"}]: $failures failures"
exit [expr {$failures ? 1 : 0}]
