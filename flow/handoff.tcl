source [file join [file dirname [info script]] common.tcl]

# One corner a session: with several loaded, a view takes the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set view [string tolower $corner]
file mkdir $handoff_dir

set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] end]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] end]
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

# the layout after the ECO stage and its own extraction
read_db $flow_dir/6_final.odb
read_spef $flow_dir/5_eco.spef

# The view's constraints are the functional mode's without the input driving cells, which
# would put the slow library's buffer into every input arc. The common file is taken in where
# the mode file sources it.
proc sdc_lines {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^\s*set_driving_cell} $line]} continue
        if {[regexp {^\s*source .*mxu_common\.sdc} $line]} {
            lappend lines {*}[sdc_lines [file join [file dirname $path] mxu_common.sdc]]
            continue
        }
        lappend lines $line
    }
    return $lines
}

set view_sdc $handoff_dir/mxu_view_$view.sdc
set handle [open $view_sdc w]
puts $handle [join [sdc_lines $::env(HANDOFF_SDC)] \n]
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name mxu_$view $handoff_dir/mxu_$view.lib

# corner-free views, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff_dir/mxu.lef
    write_verilog $handoff_dir/mxu.v
    file copy -force $flow_dir/5_eco.spef $handoff_dir/mxu.spef
    file copy -force $flow_dir/6_final.gds $handoff_dir/mxu.gds
}
