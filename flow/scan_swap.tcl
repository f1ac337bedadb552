source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ASAP7's mux-D flop has the same pins as DFFHQN plus SI and SE, so the cell is replaced
# by a new instance of the same name rather than by a master swap, which needs equal pins.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $master -> base vt]} continue
    set name [$inst getName]
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} { set excluded 1 }
    }
    if {$excluded} {
        incr kept
        continue
    }
    set twin [$db findMaster [dict get $scan_masters $base]_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped swapped, $kept left as they are"

set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "excluded $kept"
close $report

save_stage 2_scan
