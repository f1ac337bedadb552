source [file join [file dirname [info script]] common.tcl]

open_stage 3_power
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]

# The registers that the band setting names stay in a band of its height under the north pins.
if {[llength $north_register_band]} {
    lassign $north_register_band band_height band_pattern
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set band [odb::dbRegion_create $block north_register_band]
    $band setRegionType INCLUSIVE
    odb::dbBox_create $band [$core xMin] [expr {[$core yMax] - round($band_height * $dbu)}] [$core xMax] [$core yMax]
    set band_group [odb::dbGroup_create $band north_register_band]
    set band_count 0
    foreach inst [$block getInsts] {
        if {[regexp $band_pattern [$inst getName]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            $band_group addInst $inst
            incr band_count
        }
    }
    if {!$band_count} { error "north register band: no register matches $band_pattern" }
    puts "north register band: $band_count registers within $band_height um of the north edge"
}

# The placer fills the array region at the core's average density, which timing-driven sizing
# takes to about 65%, the region's limit. Narrow strips of the region are kept free during global
# placement, so that the region ends that share below the average; the legalizer counts a partial
# blockage as a full one, so the strips are full blockages, taken off after global placement.
set array_strips {}
if {$array_reserve > 0} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [array_region] llx lly urx ury
    set strip_width [expr {$array_strip_pitch * $array_reserve}]
    for {set x [expr {$llx + $array_strip_pitch / 2}]} {$x < $urx} {set x [expr {$x + $array_strip_pitch}]} {
        lappend array_strips [odb::dbBlockage_create $block [expr {round($x * $dbu)}] [expr {round($lly * $dbu)}] \
            [expr {round(($x + $strip_width) * $dbu)}] [expr {round($ury * $dbu)}]]
    }
    puts "array region: [llength $array_strips] free strips of $strip_width um every $array_strip_pitch um"
}

# global placement, then chains by location
global_placement -timing_driven -density $place_density
foreach strip $array_strips {
    odb::dbBlockage_destroy $strip
}
source [file join [file dirname [info script]] scan_stitch.tcl]

# a buffer at every port, after the chains so that scan ports get theirs too
buffer_ports -inputs -outputs

# electrical repair, legal places
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair before the clock tree; under a threshold budget the cells on the late paths
# take SLVT first, within the budget, and repair follows
estimate_parasitics -placement
if {$vt_budget_pct > 0} {
    set vt_report [open $report_dir/place_vt.rpt w]
    puts $vt_report [vt_line "placed"]
    puts $vt_report "cells to SLVT on paths under $vt_spend_slack ps: [vt_spend $vt_spend_slack]"
    estimate_parasitics -placement
    puts $vt_report [vt_line "after the swap"]
}
repair_timing -setup
if {$vt_budget_pct > 0} {
    puts $vt_report "SLVT cells back to LVT for the budget after repair: [vt_hold_budget]"
    puts $vt_report [vt_line "repaired"]
    close $vt_report
}
detailed_placement
check_placement

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -sort_by_slack -format summary > $report_dir/place_worst.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 10 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
set summary [open $report_dir/place_summary.rpt w]
puts $summary "wns_ps [format %.1f [sta::worst_slack -max]]"
puts $summary "tns_ps [format %.1f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
close $summary
report_design_area

save_stage 4_place
