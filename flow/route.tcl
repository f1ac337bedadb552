source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 4_cts both
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# global route, which stops on overflow
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_layer_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose

proc slack_summary {file} {
    set summary [open $file w]
    foreach scene {slow fast} {
        puts $summary "${scene}_wns_ps [format %.1f [sta::worst_slack -max -scene $scene]]"
        puts $summary "${scene}_tns_ps [format %.1f [sta::total_negative_slack -max -scene $scene]]"
        puts $summary "${scene}_hold_wns_ps [format %.1f [sta::worst_slack -min -scene $scene]]"
    }
    close $summary
}

# repair on the global routes, then route again around the new cells
estimate_parasitics -global_routing
align_port_references
slack_summary $report_dir/global_route_summary.rpt
if {[info exists ::env(REPAIR_TCL)]} { source $::env(REPAIR_TCL) }

# Hold is repaired first. Setup repair that starts from a hold miss at the fast corner can
# be undone as a whole for its hold cost.
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $route_setup_margin -hold_margin $hold_margin
repair_timing -hold -hold_margin $hold_margin
vt_stage_check global_route
detailed_placement
check_placement
global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
align_port_references
slack_summary $report_dir/global_route_repaired.rpt

# antennas, then the detailed route
repair_antennas
file delete -force $report_dir/route_drc.rpt
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers 1] -droute_time_limit $route_time_limit

# fill
filler_placement $filler_cells
global_connect
check_placement

# unrouted signal nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}

# the router's patches go with extraction, so the layout is written first
save_stage 5_route

# a layout with router violations left still gets parasitics, where the tool needs leave for it
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $flow_dir/5_route.spef

# the timer takes the extracted values only once they are read back
read_spef $flow_dir/5_route.spef
align_port_references

report_clock_skew > $report_dir/route_skew.rpt
report_checks -path_delay max -scene slow -sort_by_slack -group_path_count 10 -fields {fanout cap slew} > $report_dir/route_setup.rpt
report_checks -path_delay min -scene fast -sort_by_slack -group_path_count 10 -fields {fanout cap slew} > $report_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt
slack_summary $report_dir/route_summary.rpt

set drc_count 0
if {[file exists $report_dir/route_drc.rpt]} {
    set handle [open $report_dir/route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
}
set summary [open $report_dir/route_summary.rpt a]
puts $summary "unrouted_nets [llength $unrouted]"
puts $summary "drc_count $drc_count"
puts $summary "instances [llength [$block getInsts]]"
close $summary
if {[llength $unrouted]} {
    puts "unrouted nets: [llength $unrouted] [lrange $unrouted 0 9]"
}
report_design_area
