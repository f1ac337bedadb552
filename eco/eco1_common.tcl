source [file join [file dirname [info script]] .. flow common.tcl]

set eco_dir $::env(ECO1_FLOW)
set base_db $::env(ECO1_BASE)
set report_dir $eco_dir/reports
file mkdir $report_dir

# new cells go no further than this from their connections
set search_reach 25.0
set repair_setup_margin_ps 20.0
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_margin_ps 8.0
set hold_rounds 4

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

# a signal or clock input of a cell
proc is_input {iterm} {
    expr {[$iterm getIoType] in {INPUT INOUT} && [$iterm getSigType] ni {POWER GROUND}}
}

proc write_list {file items} {
    set handle [open $file w]
    foreach item $items { puts $handle $item }
    close $handle
}

# occupancy of the rows in a window: for each row, the spans of its cells in sites, fillers apart
proc build_occupancy {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set ::rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend ::rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    set ::rows [lsort -integer -index 0 $::rows]
    set ::row_cells [dict create]
    set ::row_fillers [dict create]
    set index 0
    foreach row $::rows {
        dict set ::row_cells $index {}
        dict set ::row_fillers $index {}
        incr index
    }
    set ::window [list $x0 $y0 $x1 $y1]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        occupy $inst
    }
}

proc occupy {inst} {
    set box [$inst getBBox]
    set filler [is_filler $inst]
    set index 0
    foreach row $::rows {
        lassign $row row_y0 row_y1
        if {[$box yMin] < $row_y1 && [$box yMax] > $row_y0} {
            set key [expr {$filler ? "::row_fillers" : "::row_cells"}]
            dict lappend $key $index [list [$box xMin] [$box xMax] $inst]
        }
        incr index
    }
}

# The nearest free span of a row for a cell of the given width: sites under fillers count as free.
proc free_span {index width target_x} {
    lassign [lindex $::rows $index] row_y0 row_y1 row_x0 row_x1 site
    set spans [lsort -integer -index 0 [dict get $::row_cells $index]]
    set best {}
    set start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1 {}]]] {
        lassign $span span_x0 span_x1
        set gap_end $span_x0
        if {$gap_end - $start >= $width} {
            set x [expr {max($start, min($target_x, $gap_end - $width))}]
            set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site)) * $site}]
            if {$x + $width > $gap_end} { set x [expr {$x - $site}] }
            if {$x >= $start} {
                set cost [expr {abs($x - $target_x)}]
                if {$best eq "" || $cost < [lindex $best 1]} { set best [list $x $cost] }
            }
        }
        set start [expr {max($start, $span_x1)}]
    }
    return $best
}

# Places a cell on the free sites nearest the target, removes the fillers under it and returns
# their names. No placed cell moves.
proc place_free {inst target_x target_y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set reach [expr {int($::search_reach * $dbu)}]
    set best {}
    set index 0
    foreach row $::rows {
        lassign $row row_y0 row_y1
        if {$row_y1 - $row_y0 == $height} {
            set dy [expr {abs($row_y0 - $target_y)}]
            if {$dy <= $reach && ($best eq "" || $dy < [lindex $best 0])} {
                set span [free_span $index $width $target_x]
                if {$span ne ""} {
                    set cost [expr {$dy + [lindex $span 1]}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index [lindex $span 0]] }
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "no free sites for [$inst getName] within $::search_reach um"
    }
    lassign $best cost index x
    lassign [lindex $::rows $index] row_y0 row_y1 row_x0 row_x1 site orient
    $inst setOrient $orient
    $inst setLocation $x $row_y0
    $inst setPlacementStatus PLACED
    set removed {}
    set kept {}
    foreach filler [dict get $::row_fillers $index] {
        lassign $filler filler_x0 filler_x1 filler_inst
        if {$filler_x0 < $x + $width && $filler_x1 > $x} {
            lappend removed [$filler_inst getName]
            odb::dbInst_destroy $filler_inst
        } else {
            lappend kept $filler
        }
    }
    dict set ::row_fillers $index $kept
    occupy $inst
    return $removed
}

# the mean place of the placed cells on a cell's nets, clock and supply nets apart
proc connection_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [$other_inst getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {!$count} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# hold slack of a pin at the fast corner
proc pin_hold_slack {pin_name} {
    set slack [get_property [get_pins $pin_name] slack_min]
    if {$slack eq "" || $slack eq "INF"} { return 1e9 }
    return $slack
}

# Delay buffers in front of each listed input whose hold slack is under the margin, on free sites
# beside it. Returns the buffers added and the fillers removed under them.
proc repair_hold {pin_names} {
    set block [ord::get_db_block]
    set buffers {}
    set fillers {}
    for {set round 0} {$round < $::hold_rounds} {incr round} {
        set short {}
        foreach name $pin_names {
            set slack [pin_hold_slack $name]
            if {$slack < $::hold_margin_ps} { lappend short [list $name $slack] }
        }
        puts "hold round $round: [llength $short] inputs under $::hold_margin_ps ps: [lrange $short 0 7]"
        if {![llength $short]} break
        foreach item $short {
            set name [lindex $item 0]
            set buffer [insert_buffer -buffer_cell $::hold_buffer_cell -load_pins [get_pins $name] \
                -buffer_name eco1_hold -net_name eco1_hold_net]
            set load [[sta::sta_to_db_pin [get_pins $name]] getInst]
            lassign [$load getLocation] x y
            lappend fillers {*}[place_free $buffer $x $y]
            lappend buffers [$buffer getName]
        }
    }
    list $buffers $fillers
}

# nets whose wires are destroyed, so that the router wires them again
proc clear_wires {net_names} {
    set block [ord::get_db_block]
    set cleared 0
    foreach name [lsort -unique $net_names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

proc net_names_of {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend names [$net getName] }
    }
    return $names
}
