source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]

# Port budgets count from the registers' mean clock arrival, so the extracted wires are read
# before the constraints, and the reference register is the one that sign-off takes.
set ::clock_tree_built 1
read_corner_libraries
read_db $flow_dir/5_route.odb
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_route.spef
}
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc read_parasitics {file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

# hold slack of the paths from a register, leaving out the scan chain's next input, which the
# hold repair below pads
proc functional_hold_slack {cell} {
    set slack 1e9
    foreach path_end [find_timing_paths -from $cell -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_name [get_property $path_end endpoint]] eq "SI"} continue
        set slack [expr {min($slack, [get_property $path_end slack])}]
    }
    return $slack
}

# A slack figure names its worst end, and its failing ends with their slack, the ten worst of them,
# so that the route check can tell a listed end from any other.
proc summary_ends {summary name worst_ends failing_paths} {
    set worst_end -
    set worst ""
    foreach {end slack} $worst_ends {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_end $end
        }
    }
    puts $summary "${name}_wns_end $worst_end"
    set failing {}
    foreach path_end $failing_paths {
        set end [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {$slack >= 0} continue
        if {![dict exists $failing $end] || $slack < [dict get $failing $end]} { dict set failing $end $slack }
    }
    puts $summary "${name}_failing_ends [dict size $failing]"
    foreach {end slack} [lrange [lsort -real -stride 2 -index 1 $failing] 0 19] {
        puts $summary "${name}_failing $end [format %.1f $slack]"
    }
}

# the end and slack of each path
proc end_slacks {path_ends} {
    set ends {}
    foreach path_end $path_ends {
        lappend ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
    }
    return $ends
}

# Setup is summed up in the at-speed mode, with scan_en low as functional sign-off holds it; shift
# runs at 10 ns. Hold keeps scan_en free, so that it covers the shift paths too.
proc slack_summary {file {apart 0}} {
    set summary [open $file w]
    set_case_analysis 0 [get_ports scan_en]
    foreach scene {slow fast} {
        puts $summary "${scene}_wns_ps [format %.1f [sta::worst_slack -max -scene $scene]]"
        puts $summary "${scene}_tns_ps [format %.1f [sta::total_negative_slack -max -scene $scene]]"
        summary_ends $summary $scene [end_slacks [find_timing_paths -path_delay max -scene $scene -group_path_count 1]] \
            [find_timing_paths -path_delay max -scene $scene -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    }
    # the slow corner's worst slack into output ports and into every other end, apart
    if {$apart} {
        set output_ends [end_slacks [find_timing_paths -path_delay max -scene slow -to [all_outputs] -group_path_count 1]]
        set output_wns ""
        foreach {end slack} $output_ends {
            if {$output_wns eq "" || $slack < $output_wns} { set output_wns $slack }
        }
        set internal_ends {}
        set internal_wns ""
        foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
            if {[get_ports -quiet [get_full_name [get_property $path_end endpoint]]] ne ""} continue
            set slack [get_property $path_end slack]
            lappend internal_ends [get_full_name [get_property $path_end endpoint]] $slack
            if {$internal_wns eq "" || $slack < $internal_wns} { set internal_wns $slack }
        }
        foreach {name value} [list slow_output_wns_ps $output_wns slow_internal_wns_ps $internal_wns] {
            if {$value eq ""} { error "slack_summary: no path for $name" }
            puts $summary "$name [format %.1f $value]"
        }
        set failing_paths [find_timing_paths -path_delay max -scene slow -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
        set output_paths {}
        set internal_paths {}
        foreach path_end $failing_paths {
            if {[get_ports -quiet [get_full_name [get_property $path_end endpoint]]] ne ""} {
                lappend output_paths $path_end
            } else {
                lappend internal_paths $path_end
            }
        }
        summary_ends $summary slow_output $output_ends $output_paths
        summary_ends $summary slow_internal $internal_ends $internal_paths
    }
    unset_case_analysis [get_ports scan_en]
    foreach scene {slow fast} {
        puts $summary "${scene}_hold_wns_ps [format %.1f [sta::worst_slack -min -scene $scene]]"
        summary_ends $summary ${scene}_hold [end_slacks [find_timing_paths -path_delay min -scene $scene -group_path_count 1]] \
            [find_timing_paths -path_delay min -scene $scene -group_path_count 10000 -endpoint_path_count 1 -slack_max 0]
    }
    close $summary
}

# master, place and connections of every cell and net, to find what the repair touched
proc layout_state {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }
    list $cells $nets
}

slack_summary $report_dir/eco_start.rpt

# repair on the extracted wires
remove_fillers
global_route -start_incremental
lassign [layout_state] cells_before nets_before

# Registers that launch failing paths take their clock from the net one buffer up the tree,
# where their inputs have the setup slack and their outputs the hold slack for it. Repair
# leaves the tree alone once the macro branches have changed it, so this skew is set here.
# The late paths are picked with scan_en at case 0, as in functional sign-off, and the scan pins
# are left out of the slack that a register must keep.
set_case_analysis 0 [get_ports scan_en]

# registers on port paths, which keep their clock when the settings give skew to internal ones only
set port_registers {}
if {!$skew_port_registers} {
    set inputs [get_ports -quiet $budget_ports -filter "direction == input"]
    set outputs [get_ports -quiet $budget_ports -filter "direction == output"]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { dict set port_registers [get_full_name $cell] 1 }
    }
    puts "eco: [dict size $port_registers] registers on port paths keep their clock"
}

set early_cells {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$cell ne "" && ![dict exists $early_cells [get_full_name $cell]]} { dict set early_cells [get_full_name $cell] $cell }
}

# the clock's arrival at a pin at the slow corner, midway between early and late
proc slow_clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    expr {($early + $late) / 2}
}

set early_clocks {}
set port_clock_buffers {}
set port_mean ""
dict for {name cell} $early_cells {
    # a register on a port path moves only when the move brings it nearer the mean arrival, or,
    # where the settings name a cell for it, through a clock buffer of its own that keeps it
    # within the window of the mean
    set toward_mean [dict exists $port_registers $name]
    set own_buffer 0
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_name $pin] in {CLK SI SE}} continue
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    set hold_slack [functional_hold_slack $cell]
    # a port register is judged by the shift that it takes, once that is known, below
    if {!$toward_mean && min($slack, $hold_slack) < $early_launch_slack} continue
    set leaf_driver [[$clock_pin getNet] getFirstOutput]
    if {$leaf_driver eq "NULL"} continue
    set leaf_buffer [$leaf_driver getInst]
    if {![string match BUF* [[$leaf_buffer getMaster] getName]]} continue
    set upper_net [[$leaf_buffer findITerm A] getNet]
    if {$upper_net eq "NULL" || [$upper_net getSigType] ne "CLOCK"} continue
    if {$toward_mean} {
        if {$port_mean eq ""} { set port_mean [mean_clock_arrival clk slow] }
        set now [slow_clock_arrival [get_pins $name/CLK]]
        set upper [slow_clock_arrival [get_pins [$leaf_buffer getName]/A]]
        if {$now eq "" || $upper eq ""} continue
        if {abs($upper - $port_mean) >= abs($now - $port_mean)} {
            if {$port_clock_buffer eq ""} continue
            set own_buffer 1
        } elseif {$slack < $now - $upper + $eco_setup_margin || $hold_slack < $now - $upper + $eco_hold_margin} {
            continue
        }
    }
    # a register far from the upper driver would see a clock slew over the typical-corner limit
    lassign [[[$upper_net getFirstOutput] getInst] getLocation] driver_x driver_y
    lassign [$inst getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $early_clock_reach * [$block getDbUnitsPerMicron]} continue
    set leaf_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    if {$own_buffer} {
        set inserted [insert_buffer -buffer_cell $port_clock_buffer -load_pins [get_pins $name/CLK] \
            -buffer_name port_clock_buffer -net_name port_clock]
        set buffer [$block findInst [$inserted getName]]
        set buffer_net [[$buffer findITerm Y] getNet]
        $buffer_net setSigType CLOCK
        $buffer setLocation {*}[$inst getLocation]
        set arrival [slow_clock_arrival [get_pins $name/CLK]]
        if {$arrival eq "" || $arrival >= $now || abs($arrival - $port_mean) > $port_register_window
            || $slack < $now - $arrival + $eco_setup_margin || $hold_slack < $now - $arrival + $eco_hold_margin} {
            # back on its leaf
            $clock_pin disconnect
            $clock_pin connect $leaf_net
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $buffer_net
            puts "eco: $name keeps its clock: '$arrival' ps through a buffer of its own, mean [format %.1f $port_mean] ps"
            continue
        }
        lappend port_clock_buffers [list $name [format %.1f $now] [format %.1f $arrival]]
        continue
    }
    lappend early_clocks [get_full_name $cell]
}
puts "eco: [llength $early_clocks] registers clocked one stage earlier: [lrange $early_clocks 0 9]"
puts "eco: [llength $port_clock_buffers] port registers clocked earlier through a buffer of their own (name, slow arrival before and after, mean [expr {$port_mean eq {} ? {-} : [format %.1f $port_mean]}] ps): $port_clock_buffers"

# A macro or register that captures failing paths takes its clock one buffer later, where its
# inputs have the hold slack and its outputs the setup slack for it. The macro branch is tuned at
# the fast corner, so at the slow corner one macro can arrive well ahead of its neighbours. The
# ends are picked in the at-speed mode, where scan_en is low. A scan input's hold is left to the
# hold repair below, which pads the short path from the chain's previous register.
set late_cells {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -quiet -of_objects [get_property $path_end endpoint]]
    if {$cell ne "" && ![dict exists $late_cells [get_full_name $cell]]} { dict set late_cells [get_full_name $cell] $cell }
}

set late_captures {}
dict for {name cell} $late_cells {
    if {[dict exists $port_registers $name]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set clock_names $macro_clock_names
    } elseif {[string match DFF* [$master getName]] || [string match SDF* [$master getName]]} {
        set clock_names {CLK}
    } else {
        continue
    }
    set clock_pins {}
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_name $pin] in $clock_names} {
            lappend clock_pins $pin
            continue
        }
        if {[get_name $pin] eq "SI"} continue
        set slack [expr {min($slack, [get_property $pin slack_min])}]
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    if {$slack < $late_capture_slack || ![llength $clock_pins]} continue
    set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins $clock_pins \
        -buffer_name late_clock_buffer -net_name late_clock]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend late_captures $name
}
puts "eco: [llength $late_captures] macros and registers clocked one buffer later: $late_captures"
unset_case_analysis [get_ports scan_en]

if {[info exists ::env(REPAIR_TCL)]} { source $::env(REPAIR_TCL) }
# Every input port drives one buffer. The route stage's repair can take a port's buffer out as a
# hold buffer and leave the port on logic, which the electrical sign-off refuses.
set port_buffer_cell BUFx2_ASAP7_75t_SL
set port_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    if {![llength $loads]} continue
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer \
        -net_name port_net
    lappend port_buffers [$bterm getName]
}
puts "eco: [llength $port_buffers] input ports given a buffer again: $port_buffers"

# Setup is repaired in the at-speed mode. Shift runs at 10 ns, so scan_en's paths at the engine
# clock are no sign-off paths, and repair would spend its area on them.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin

# Cells on the paths that still miss, their registers too, take the fastest threshold of the same
# footprint, which moves no cell and costs only leakage.
set swapped {}
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
    foreach point [get_property $path_end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {$cell eq "" || [get_full_name $cell] in $swapped} continue
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
        if {[string match ICG* $master]} continue
        set faster [get_lib_cells -quiet */${stem}SL]
        if {$faster eq ""} continue
        replace_cell $cell [lindex $faster 0]
        lappend swapped [get_full_name $cell]
    }
}
puts "eco: [llength $swapped] cells on late paths moved to the fastest threshold"
vt_stage_check eco
unset_case_analysis [get_ports scan_en]

repair_timing -hold -hold_margin $eco_hold_margin

# Where the settings ask for it, cells on the paths that still miss setup after hold repair,
# hold buffers among them, take SLVT too; a cell goes back to its threshold when a hold path
# through it then falls under the margin.
set late_swaps {}
if {$vt_final_swap} {
    set_case_analysis 0 [get_ports scan_en]
    foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq "" || [dict exists $late_swaps [get_full_name $cell]]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem] || [string match ICG* $master]} continue
            set faster [get_lib_cells -quiet */${stem}SL]
            if {$faster eq ""} continue
            replace_cell $cell [lindex $faster 0]
            dict set late_swaps [get_full_name $cell] $master
        }
    }
    set reverted 0
    dict for {name master} $late_swaps {
        set cell [get_cells $name]
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            set slack [get_property $pin slack_min]
            if {$slack ne "INF" && $slack < $eco_hold_margin} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                incr reverted
                break
            }
        }
    }
    unset_case_analysis [get_ports scan_en]
    puts "eco: [dict size $late_swaps] cells on paths late after hold repair moved to SLVT, $reverted moved back for hold"
    vt_stage_check eco_final
}

# Where the settings ask for it, one hold buffer on each path that still misses setup comes out
# again when the hold slack through it at each corner is more than the buffer's own delay there and
# the margin: earlier stages padded hold on estimated wires and with their own margins.
proc hold_buffer_spare {name} {
    foreach scene {slow fast} {
        set path [find_timing_paths -through [get_pins $name/Y] -path_delay min -scene $scene]
        if {![llength $path]} continue
        set input ""
        set delay ""
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            if {$pin eq "$name/A"} { set input [get_property $point arrival] }
            if {$pin eq "$name/Y" && $input ne ""} { set delay [expr {[get_property $point arrival] - $input}] }
        }
        if {$delay eq "" || [get_property $path slack] < $delay + $::eco_hold_margin} { return 0 }
    }
    return 1
}
set hold_removed {}
if {$hold_buffer_recovery} {
    set_case_analysis 0 [get_ports scan_en]
    foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 10000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
        foreach point [get_property $path_end points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {![regexp {^hold[0-9]+$} $name] || ![string match BUF* [get_property $cell ref_name]]} continue
            if {![hold_buffer_spare $name]} continue
            lappend hold_removed $name
            break
        }
    }
    set hold_removed [lsort -unique $hold_removed]
    if {[llength $hold_removed]} { remove_buffers {*}[get_cells $hold_removed] }
    unset_case_analysis [get_ports scan_en]
    puts "eco: [llength $hold_removed] hold buffers taken out of late paths: [lrange $hold_removed 0 9]"
}
detailed_placement
check_placement
lassign [layout_state] cells_after nets_after

# Every net on a new, resized or moved cell loses its wires, as does a net whose pins
# changed, so that the router wires them anew instead of keeping wires that miss their pins.
set changed_cells {}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        lappend changed_cells $name
    }
}
set changed_nets {}
foreach name $changed_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] 1 }
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed_cells] cells and [dict size $changed_nets] nets changed"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

# antennas, then the detailed route of the open nets
repair_antennas
file delete -force $report_dir/eco_drc.rpt
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit

# fill
filler_placement $filler_cells
global_connect
check_placement

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

save_stage 5_eco

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $flow_dir/5_eco.spef
read_parasitics $flow_dir/5_eco.spef
align_port_references

# reports
report_clock_skew > $report_dir/eco_skew.rpt
report_checks -path_delay max -scene slow -sort_by_slack -group_path_count 10 -fields {fanout cap slew} > $report_dir/eco_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 10 -fields {fanout cap slew} > $report_dir/eco_hold.rpt
report_checks -path_delay min -scene slow -sort_by_slack -group_path_count 10 > $report_dir/eco_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/eco_electrical.rpt
slack_summary $report_dir/eco_summary.rpt 1

set drc_count 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set handle [open $report_dir/eco_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set summary [open $report_dir/eco_summary.rpt a]
puts $summary "early_clocks [llength $early_clocks]"
puts $summary "port_clock_buffers [llength $port_clock_buffers]"
puts $summary "late_captures [llength $late_captures]"
puts $summary "threshold_swaps [llength $swapped]"
puts $summary "port_buffers [llength $port_buffers]"
puts $summary "changed_cells [llength $changed_cells]"
puts $summary "changed_nets [dict size $changed_nets]"
puts $summary "unrouted_nets [llength $unrouted]"
puts $summary "drc_count $drc_count"
puts $summary "instances [llength [$block getInsts]]"
close $summary
if {[llength $unrouted]} {
    puts "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
}
report_design_area
