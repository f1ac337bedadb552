source [file join [file dirname [info script]] common.tcl]

read_libraries
read_layouts
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {double($value) / $::dbu} }
proc snap {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# macros by unit, in index order
proc unit_macros {unit} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp [format {^%s[./]g_[a-z]+\\?\[([0-9]+)\\?\]} $unit] [$inst getName] -> index]} {
            lappend found [list $index $inst]
        }
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}

set tlb [unit_macros u_tlb]
set abuf [unit_macros u_abuf]
set wbuf [unit_macros u_wbuf]
set acc [unit_macros u_acc]
set save [unit_macros u_fault]
set placed_count [llength [concat $tlb $abuf $wbuf $acc $save]]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$placed_count != $macro_count} {
    puts "warning: $placed_count of $macro_count macros belong to the floorplan's units"
}

proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

# a column of back-to-back pairs, stacked from the south
proc column_height {macros} {
    if {![llength $macros]} { return 0.0 }
    set total 0
    foreach {west east} $macros {
        set total [expr {$total + [height_of $west] + $::macro_stack_gap}]
    }
    expr {$total - $::macro_stack_gap}
}
proc pair_width {macros} {
    if {![llength $macros]} { return 0.0 }
    expr {2 * [width_of [lindex $macros 0]]}
}

# netlist's area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# the macro plan needs this much
set west_macros [concat $tlb $abuf]
set east_macros [concat $wbuf $save]
set stack_height [expr {max([column_height $west_macros], [column_height $east_macros])}]
set least_height [expr {$macro_halo + $stack_height + $north_band}]
set acc_width 0.0
foreach inst $acc {
    set acc_width [expr {$acc_width + [width_of $inst]}]
}
set acc_pairs [expr {[llength $acc] / 2}]
set least_width [expr {2 * $edge_strip + [pair_width $west_macros] + [pair_width $east_macros] \
    + 2 * $macro_channel + $acc_width + max(0, $acc_pairs - 1) * $macro_channel}]
if {$core_height < $least_height || $core_width < $least_width} {
    error "outline [format %.3f $core_width] x [format %.3f $core_height] um is smaller than the macro plan's [format %.3f $least_width] x [format %.3f $least_height] um"
}

set row_height 0.27
set site_width 0.054
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6
    || abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "outline [format %.3f $core_width] x [format %.3f $core_height] um is off the site grid"
}
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Macro pins lie on M4 at its track pitch, so each macro's y is a common multiple of the row
# height and that pitch. Off that grid the router finds no access point on the pins.
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set pin_pitch [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set row_pitch [expr {round($row_height * $dbu)}]
set macro_y_grid [microns [expr {$row_pitch * $pin_pitch / [gcd $row_pitch $pin_pitch]}]]

# macro pairs, pins outward
proc place_pair {west east x y} {
    set x [snap $x $::site_width]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0 -exact
    if {$east ne ""} {
        place_macro -macro_name [$east getName] -location [list [expr {$x + [width_of $west]}] $y] -orientation MY -exact
    }
    $west setPlacementStatus FIRM
    if {$east ne ""} { $east setPlacementStatus FIRM }
}

proc place_column {macros x} {
    set y [expr {$::core_lly + $::macro_halo}]
    foreach {west east} $macros {
        set y [snap $y $::macro_y_grid]
        place_pair $west $east $x $y
        set y [expr {$y + [height_of $west] + $::macro_stack_gap}]
    }
}

# west column: TLB pairs, then activation pairs
set west_x [expr {$core_llx + $edge_strip}]
place_column $west_macros $west_x

# east column: weight pair, then save pairs
set east_x [expr {$core_urx - $edge_strip - [pair_width $east_macros]}]
place_column $east_macros $east_x

# accumulator row under the north band, spread between the columns
set row_left [expr {$west_x + [pair_width $west_macros] + $macro_channel}]
set row_right [expr {$east_x - $macro_channel}]
set acc_gap [expr {($row_right - $row_left - $acc_width) / max(1, $acc_pairs - 1)}]
set x $row_left
foreach {west east} $acc {
    set acc_y [expr {floor(($core_ury - $north_band - [height_of $west]) / $macro_y_grid) * $macro_y_grid}]
    place_pair $west $east $x $acc_y
    set x [expr {$x + [width_of $west] + [width_of $east] + $acc_gap}]
}

# pins by interface
foreach {side patterns} $pin_sides {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set_io_pin_constraint -pin_names $names -region $side:*
}
place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1] -corner_avoidance 2

# A ready input that every select copy of a data group captures goes to the middle of that
# group, in the place of the data pin found there. At the group's end its wire to the far
# copies took the whole input budget.
proc pin_shape {bterm} {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    list [$bpin getPlacementStatus] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc set_pin_shape {bterm shape} {
    lassign $shape status layer x1 y1 x2 y2
    odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
    $bpin setPlacementStatus $status
}
foreach {name group} $centered_pins {
    set ready [$block findBTerm $name]
    set members {}
    foreach port [get_ports $group] {
        set bterm [$block findBTerm [get_full_name $port]]
        lassign [pin_shape $bterm] - - x1 y1 x2 y2
        lappend members [list [expr {($x1 + $x2) / 2 + ($y1 + $y2) / 2}] $bterm]
    }
    set middle [lindex [lsort -integer -index 0 $members] [expr {[llength $members] / 2}] 1]
    set ready_shape [pin_shape $ready]
    set middle_shape [pin_shape $middle]
    set_pin_shape $ready $middle_shape
    set_pin_shape $middle $ready_shape
    puts "pin $name moved to the middle of $group, in the place of [$middle getName]"
}

# rows around macros, taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# outline record
set report [open $report_dir/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_width_um [format %.3f $core_width]"
puts $report "core_height_um [format %.3f $core_height]"
puts $report "core_area_um2 [format %.1f [expr {$core_width * $core_height}]]"
puts $report "die_width_um [format %.3f $die_width]"
puts $report "die_height_um [format %.3f $die_height]"
puts $report "die_area_um2 [format %.1f [expr {$die_width * $die_height}]]"
puts $report "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]"
foreach inst [concat $tlb $abuf $wbuf $acc $save] {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $report

save_stage 2_floorplan
