# Threshold-voltage budget: SLVT cells as a share of the standard cells, counted as the cell
# check counts them (no taps, fillers, decaps or macros). Off while vt_budget_pct is 0.

proc vt_of {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
    return ""
}

proc vt_twin {master vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$vt
}

proc vt_counted {master} {
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER}} { return 0 }
    return [expr {![regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]}]
}

proc vt_counts {} {
    set counts [dict create SL 0 L 0 R 0 total 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![vt_counted $master]} continue
        set vt [vt_of [$master getName]]
        if {$vt eq ""} continue
        dict incr counts $vt
        dict incr counts total
    }
    return $counts
}

proc vt_line {label} {
    set counts [vt_counts]
    set total [dict get $counts total]
    if {!$total} { error "vt_budget: no standard cells counted" }
    return [format "%s: SLVT %d, LVT %d, RVT %d of %d cells, SLVT %.2f%% (budget %s%%)" $label \
        [dict get $counts SL] [dict get $counts L] [dict get $counts R] $total \
        [expr {100.0 * [dict get $counts SL] / $total}] $::vt_budget_pct]
}

# logic that may change threshold: not latches, clock gates or ties, and registers only where the
# settings allow it
proc vt_swappable {master} {
    if {[regexp {^(DFF|SDF)} $master]} { return $::vt_spend_registers }
    return [expr {![regexp {^(DHL|DLL|ICG|TIE)} $master]}]
}

# The cells on the worst path of each endpoint under the slack go to SLVT, the worst endpoints
# first, as far as the budget leaves room. Returns the number of cells changed.
proc vt_spend {slack_ps} {
    set counts [vt_counts]
    set room [expr {int(floor($::vt_budget_pct / 100.0 * [dict get $counts total])) - [dict get $counts SL]}]
    set changed 0
    set seen [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max $slack_ps -sort_by_slack] {
        foreach point [get_property $path points] {
            if {$room <= 0} { return $changed }
            set pin [get_property $point pin]
            set name [get_full_name $pin]
            set at [string last / $name]
            if {$at < 0} continue
            set cell [string range $name 0 [expr {$at - 1}]]
            if {[dict exists $seen $cell]} continue
            dict set seen $cell 1
            set inst [[ord::get_db_block] findInst $cell]
            if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
            set master [[$inst getMaster] getName]
            if {![vt_swappable $master] || [vt_of $master] ni {L R}} continue
            set twin [vt_twin $master SL]
            if {[get_lib_cells -quiet */$twin] eq ""} continue
            if {[replace_cell $cell $twin]} {
                incr changed
                incr room -1
            }
        }
    }
    return $changed
}

# Over the budget, the SLVT cells with the most slack go back to LVT. Returns the cells changed.
proc vt_hold_budget {} {
    set counts [vt_counts]
    set over [expr {[dict get $counts SL] - int(floor($::vt_budget_pct / 100.0 * [dict get $counts total]))}]
    if {$over <= 0} { return 0 }
    set slacks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[vt_of $master] ne "SL" || ![vt_swappable $master] || [$inst isDoNotTouch]} continue
        set worst ""
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$slack eq "INF" || $slack eq ""} continue
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        if {$worst eq ""} { set worst 1e9 }
        lappend slacks [list [$inst getName] $master $worst]
    }
    set changed 0
    foreach item [lsort -real -decreasing -index 2 $slacks] {
        if {$changed >= $over} break
        lassign $item cell master -
        if {[replace_cell $cell [vt_twin $master L]]} { incr changed }
    }
    if {$changed < $over} { error "vt_budget: $changed of $over SLVT cells could go back to LVT" }
    return $changed
}

# after a stage's repair: the budget held, and the count written to the stage's report
proc vt_stage_check {stage} {
    if {$::vt_budget_pct <= 0} return
    set report [open $::report_dir/${stage}_vt.rpt w]
    puts $report "SLVT cells back to LVT for the budget: [vt_hold_budget]"
    puts $report [vt_line $stage]
    close $report
}
