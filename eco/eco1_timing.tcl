source [file join [file dirname [info script]] eco1_common.tcl]

# one mode's constraints at the slow and fast corners, on the extracted wires
set mode $::env(ECO1_MODE)
read_corner_libraries
read_db $eco_dir/6_final.odb
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/6_final.spef
}
set ::env(SDC_FILE) $::env(ECO1_SRC)/constraints/mxu_$mode.sdc
set ::clock_tree_built 1
read_constraints

set summary [open $report_dir/eco1_timing_$mode.rpt w]
foreach scene {slow fast} {
    puts $summary "${scene}_setup_wns_ps [format %.1f [sta::worst_slack -max -scene $scene]]"
    puts $summary "${scene}_hold_wns_ps [format %.1f [sta::worst_slack -min -scene $scene]]"
}

# the changed registers' inputs and the new ones
source $::env(ECO1_CHANGE)
foreach item $eco_connections {
    lassign $item name pin
    if {$pin ne "D" || [string match eco1_* $name]} continue
    set pin [get_pins "$name/D"]
    puts $summary "[get_full_name $pin] setup [format %.1f [get_property $pin slack_max]] hold [format %.1f [get_property $pin slack_min]]"
}
close $summary
report_checks -path_delay min -scene fast -through [get_pins -quiet eco1_*/*] -group_path_count 5 > $report_dir/eco1_hold_$mode.rpt
report_checks -path_delay max -scene slow -through [get_pins -quiet eco1_*/*] -group_path_count 5 > $report_dir/eco1_setup_$mode.rpt
report_checks -path_delay min -scene fast -group_path_count 3 > $report_dir/eco1_hold_worst_$mode.rpt
report_checks -path_delay max -scene slow -group_path_count 3 > $report_dir/eco1_setup_worst_$mode.rpt
