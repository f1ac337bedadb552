source [file join [file dirname [info script]] eco1_common.tcl]
source $::env(ECO1_CHANGE)

set ::clock_tree_built 1
read_corner_libraries
read_db $base_db
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO1_BASE_SPEF)
}
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

global_route -start_incremental

# references of the change list in the layout: an old cell's output, or failing that the net at one
# of its old loads, since the flow has buffered some nets
proc old_net {name pin loads} {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { return $net }
    }
    foreach load $loads {
        set slash [string last / $load]
        set inst [$::block findInst [string range $load 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $load [expr {$slash + 1}] end]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    error "no net in the layout for $name/$pin"
}

# a port's net and the buffer tree below it, the clock tree among them
proc port_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set nets [list [$bterm getNet]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![is_input $iterm]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && $output ni $nets} { lappend nets $output }
        }
    }
    return $nets
}

# the net of a port's tree with a register or gate input nearest the place
proc nearest_tree_net {port x y} {
    set best {}
    foreach net [port_tree $port] {
        foreach iterm [$net getITerms] {
            if {![is_input $iterm]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} continue
            # registers hang on the tree's leaves, not beside a clock gate
            if {[$net getSigType] eq "CLOCK" && ![string match {[DS][FD]F*} [[$inst getMaster] getName]]} continue
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
    }
    if {$best eq ""} { error "port $port reaches no cell" }
    lindex $best 1
}

proc new_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        lappend ::touched_nets $name
    }
    return $net
}

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] 1
}
set touched_nets {}
set removed_cells {}
set removed_fillers {}

# removed registers
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "register $name is not in the layout" }
    lappend touched_nets {*}[net_names_of $inst]
    lappend removed_cells $name
    odb::dbInst_destroy $inst
}

# new cells, placed later
set new_cells {}
foreach item $eco_new_cells {
    lassign $item name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "$name is in the layout already" }
    lappend new_cells [odb::dbInst_create $block $master $name]
}

# connections, all but ports and constants, which wait for the places
set port_pins {}
set constant_pins {}
foreach item $eco_connections {
    lassign $item name pin kind first second third
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no cell $name for its pin $pin" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "no pin $pin on $name" }
    switch $kind {
        new { set net [new_net $first] }
        cell { set net [old_net $first $second $third] }
        port { lappend port_pins [list $iterm $first]; set net NULL }
        const { lappend constant_pins [list $iterm $first]; set net NULL }
        default { error "unknown reference $kind" }
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [[$iterm getNet] getName]
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        lappend touched_nets [$net getName]
    }
}

# Logic that only the removed registers and the old inputs used is swept, buffers and ties
# included. A cell goes when none of its outputs drives an input or a port.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { return 0 }
        foreach other [$net getITerms] {
            if {[is_input $other]} { return 0 }
        }
    }
    return 1
}

# Clock buffers are kept until the new registers have taken their clocks.
proc sweep {start_nets keep_clock} {
    set new_names [lmap inst $::new_cells { $inst getName }]
    set pending [lsort -unique $start_nets]
    while {[llength $pending]} {
        set next {}
        foreach net_name $pending {
            set net [$::block findNet $net_name]
            if {$net eq "NULL"} continue
            if {$keep_clock && $net_name in $::clock_nets} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [is_filler $inst] || [$inst getName] in $new_names} continue
                if {[string match TAPCELL* [$master getName]] || ![drives_nothing $inst]} continue
                foreach name [net_names_of $inst] {
                    lappend next $name
                    lappend ::touched_nets $name
                }
                lappend ::removed_cells [$inst getName]
                odb::dbInst_destroy $inst
            }
        }
        set pending [lsort -unique $next]
    }
}

set clock_nets {}
foreach port {clk hclk tck} {
    lappend clock_nets {*}[lmap net [port_tree $port] { $net getName }]
}
sweep $touched_nets 1

# First places, not yet legal, at the mean of each cell's placed connections. Registers and
# the gates next to old cells go first, so that the rest sit between them.
set unplaced $new_cells
while {[llength $unplaced]} {
    set ranked {}
    foreach inst $unplaced {
        set placed_neighbours 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                if {[[$other getInst] getPlacementStatus] ni {NONE UNPLACED}} { incr placed_neighbours }
            }
        }
        lappend ranked [list $placed_neighbours $inst]
    }
    set ranked [lsort -integer -decreasing -index 0 $ranked]
    lassign [lindex $ranked 0] count inst
    set centre [connection_centre $inst]
    if {$centre eq ""} { error "[$inst getName] connects to no placed cell" }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
}

# ports: the clock, trst_n and tdi trees' nearest nets
foreach item $port_pins {
    lassign $item iterm port
    lassign [[$iterm getInst] getLocation] x y
    set net [nearest_tree_net $port $x $y]
    $iterm connect $net
    lappend touched_nets [$net getName]
}

sweep $touched_nets 0

# nets left without pins
foreach net_name [lsort -unique $touched_nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

# each constant input gets its own tie cell beside it, as in the flow
set tie_index 0
foreach item $constant_pins {
    lassign $item iterm value
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie [odb::dbInst_create $block $master eco1_tie_$tie_index]
    set net [odb::dbNet_create $block eco1_tie_net_$tie_index]
    incr tie_index
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    $iterm connect $net
    lappend touched_nets [$net getName]
    $tie setLocation {*}[[$iterm getInst] getLocation]
    $tie setPlacementStatus PLACED
    lappend new_cells $tie
}

# The synthesized logic does not know its wires. Repair sizes and buffers the new cells and nets
# at the slow corner, with every cell and net of the 1.0 layout held by dont_touch.
set new_names [dict create]
foreach inst $new_cells {
    dict set new_names [$inst getName] 1
}
set free_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
        if {[dict exists $new_names [[$iterm getInst] getName]]} { lappend free_nets [$net getName]; break }
    }
}
# The 1.0 cells are held in place while repair legalizes what it sizes and adds.
set firm_cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend firm_cells $inst
    }
}
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_cells [dict keys $new_names]]
unset_dont_touch [get_nets $free_nets]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $repair_setup_margin_ps -skip_pin_swap
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# every cell that the 1.0 layout lacks, repair's too, goes on free sites
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_cells [$inst getName]]} { lappend new_cells $inst }
}
set box_x0 1e12
set box_y0 1e12
set box_x1 -1e12
set box_y1 -1e12
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set box_x0 [expr {min($box_x0, $x)}]
    set box_y0 [expr {min($box_y0, $y)}]
    set box_x1 [expr {max($box_x1, $x)}]
    set box_y1 [expr {max($box_y1, $y)}]
    $inst setPlacementStatus NONE
}
set margin [expr {int(($search_reach + 5) * $dbu)}]
build_occupancy [expr {int($box_x0) - $margin}] [expr {int($box_y0) - $margin}] \
    [expr {int($box_x1) + $margin}] [expr {int($box_y1) + $margin}]
# wide cells first, where the gaps are still long
set order {}
foreach inst $new_cells {
    lappend order [list [[$inst getMaster] getWidth] $inst]
}
foreach item [lsort -integer -decreasing -index 0 $order] {
    set inst [lindex $item 1]
    lappend removed_fillers {*}[place_free $inst {*}[$inst getLocation]]
    lappend touched_nets {*}[net_names_of $inst]
}
global_connect

# hold on the changed inputs, at the fast corner with the layout's wires
set hold_pins {}
foreach item $eco_connections {
    lassign $item name pin kind
    if {$pin eq "D" && ![string match eco1_* $name]} { lappend hold_pins "$name/$pin" }
}
lassign [repair_hold $hold_pins] hold_buffers hold_fillers
lappend removed_fillers {*}$hold_fillers
foreach name $hold_buffers {
    lappend touched_nets {*}[net_names_of [$block findInst $name]]
}
check_placement

set added [concat [lmap inst $new_cells { $inst getName }] $hold_buffers]
write_list $report_dir/eco1_removed.txt [lsort $removed_cells]
write_list $report_dir/eco1_fillers_removed.txt [lsort $removed_fillers]
write_list $report_dir/eco1_added.txt [lsort $added]
foreach inst $new_cells {
    lappend touched_nets {*}[net_names_of $inst]
}
set routed_nets {}
foreach name [lsort -unique $touched_nets] {
    if {[$block findNet $name] ne "NULL"} { lappend routed_nets $name }
}
set touched_nets $routed_nets
write_list $report_dir/eco1_nets.txt $touched_nets
puts "eco1: [llength $removed_cells] cells removed, [llength $added] added, [llength $removed_fillers] fillers removed, [llength $touched_nets] nets to route"
write_db $eco_dir/eco1_place.odb

# routes of the changed nets only
clear_wires $touched_nets
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
repair_antennas
file delete -force $report_dir/eco1_drc.rpt
detailed_route -output_drc $report_dir/eco1_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit

# the gaps left by removed cells and fillers, under names of their own
filler_placement -prefix ECO1_FILLER_ $filler_cells
global_connect
check_placement

set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
set drc_count 0
if {[file exists $report_dir/eco1_drc.rpt]} {
    set handle [open $report_dir/eco1_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set summary [open $report_dir/eco1_route.rpt w]
puts $summary "unrouted_nets [llength $unrouted]"
puts $summary "drc_count $drc_count"
puts $summary "cells_removed [llength $removed_cells]"
puts $summary "cells_added [llength $added]"
puts $summary "fillers_removed [llength $removed_fillers]"
puts $summary "nets_routed [llength $touched_nets]"
close $summary
foreach inst $firm_cells {
    $inst setPlacementStatus PLACED
}
write_db $eco_dir/eco1_route.odb
