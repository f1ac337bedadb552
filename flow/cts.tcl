source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

open_stage 4_place both
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macro clock pins come off the net before the tree is built. The tree builder would
# otherwise balance them with the registers, and their input hold would need buffers.
set macro_pins [macro_clock_iterms]
foreach iterm $macro_pins {
    $iterm disconnect
}

# register tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# register arrival at the fast corner, and the macro target ahead of it
proc set_macro_target {} {
    set times {}
    foreach pin [register_clock_pins clk] {
        set time [clock_arrival $pin fast clk]
        if {$time ne ""} { lappend times $time }
    }
    set ::macro_target [expr {[mean $times] - $::macro_clock_lead}]
    puts [format "clk registers at the fast corner: mean %.1f ps, macro target %.1f ps" [mean $times] $::macro_target]
}

# buffers of the engine tree and their arrival at the fast corner, walked from the port past no clock gate
proc collect_taps {} {
    set ::taps {}
    set ::tap_times {}
    set level [list [[$::block findBTerm clk] getNet]]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
                set output [$inst findITerm Y]
                set out_net [$output getNet]
                if {$out_net eq "NULL"} continue
                lassign [$inst getLocation] x y
                lappend ::taps [list $out_net [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
                lappend ::tap_times [clock_arrival [get_pins [iterm_name $output]] fast clk]
                lappend next $out_net
            }
        }
        set level $next
    }
}

# the tap whose arrival, plus the macro's own buffer, is nearest the target; far taps pay for their wire
proc pick_tap {x y delay {exclude {}}} {
    set best ""
    set best_cost 1e9
    foreach tap $::taps time $::tap_times {
        if {$time eq ""} continue
        lassign $tap net tap_x tap_y
        if {$net in $exclude} continue
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set cost [expr {abs($time + $delay - $::macro_target) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    return $best
}

# one buffer a macro, beside its clock pins
set macro_master [$db findMaster $macro_clock_buffer]
set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
set branch {}
set index 0
foreach iterm $macro_pins {
    set inst [$iterm getInst]
    if {![dict exists $branch $inst]} {
        set box [$iterm getBBox]
        set macro_box [$inst getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set x [expr {[$macro_box xMin] - $halo - [$macro_master getWidth]}]
        } else {
            set x [expr {[$macro_box xMax] + $halo}]
        }
        set buffer [odb::dbInst_create $block $macro_master "macro_clock_buffer_$index"]
        $buffer setLocation $x $pin_y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "macro_clock_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        dict set branch $inst [list $buffer $net [expr {$x / double($dbu)}] [expr {$pin_y / double($dbu)}]]
        incr index
    }
    $iterm connect [lindex [dict get $branch $inst] 1]
}
global_connect

proc macro_arrival {inst} {
    set times {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $::macro_clock_names} continue
        set time [clock_arrival [get_pins [iterm_name $iterm]] fast clk]
        if {$time ne ""} { lappend times $time }
    }
    mean $times
}

proc hook_branch {inst delay} {
    set input [[lindex [dict get $::branch $inst] 0] findITerm A]
    set exclude [lmap item [dict values $::branch] { lindex $item 1 }]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    lassign [dict get $::branch $inst] buffer net x y
    $input connect [pick_tap $x $y $delay $exclude]
}

# Each macro whose clock is off the target by more than the tolerance moves to another tap,
# with the delay of its own buffer and wire as the timer now gives it.
proc tune_macro_branch {} {
    set_macro_target
    collect_taps
    set moved 0
    dict for {inst item} $::branch {
        set time [macro_arrival $inst]
        if {abs($time - $::macro_target) <= $::macro_clock_tolerance} continue
        set tap_pin [[[[lindex $item 0] findITerm A] getNet] getFirstOutput]
        set tap_time [clock_arrival [get_pins [iterm_name $tap_pin]] fast clk]
        hook_branch $inst [expr {$time - $tap_time}]
        incr moved
    }
    estimate_parasitics -placement
    puts "macro clock branch: $moved of [dict size $::branch] macros moved to another tap"
}

# first taps, with a guess at the delay of a macro's own buffer at the fast corner
set_macro_target
collect_taps
dict for {inst item} $branch {
    hook_branch $inst $macro_buffer_guess
}
estimate_parasitics -placement
foreach round {1 2 3} {
    tune_macro_branch
}
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
align_port_references

# repair at both corners
if {[info exists ::env(REPAIR_TCL)]} { source $::env(REPAIR_TCL) }
repair_timing -setup -setup_margin $cts_setup_margin -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
foreach round {1 2} {
    tune_macro_branch
}
align_port_references
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
align_port_references
vt_stage_check cts

# reports
report_clock_skew > $report_dir/cts_skew.rpt
report_checks -path_delay max -scene slow -sort_by_slack -group_path_count 10 -fields {fanout cap slew} > $report_dir/cts_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 10 -fields {fanout cap slew} > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/cts_electrical.rpt
set summary [open $report_dir/cts_summary.rpt w]
foreach scene {slow fast} {
    puts $summary "${scene}_wns_ps [format %.1f [sta::worst_slack -max -scene $scene]]"
    puts $summary "${scene}_tns_ps [format %.1f [sta::total_negative_slack -max -scene $scene]]"
    puts $summary "${scene}_hold_wns_ps [format %.1f [sta::worst_slack -min -scene $scene]]"
}
puts $summary "instances [llength [$block getInsts]]"
close $summary
report_design_area

save_stage 4_cts
