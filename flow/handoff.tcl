source [file join [file dirname [info script]] common.tcl]

# one corner a session, so that each timing view has that corner's own delays
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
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
read_db $flow_dir/6_final.odb

# the constraints without the input driving cells, which would count the slow library's
# buffer into every arc of the view; the common file is taken in where the mode file sources it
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

set handoff_sdc $handoff_dir/mxu_view_[string tolower $corner].sdc
set sdc_out [open $handoff_sdc w]
puts $sdc_out [join [sdc_lines $::env(SDC_FILE)] \n]
close $sdc_out
read_sdc $handoff_sdc
read_spef $flow_dir/5_route.spef

write_timing_model -library_name mxu_[string tolower $corner] $handoff_dir/mxu_[string tolower $corner].lib

if {$corner eq "SS"} {
    write_abstract_lef $handoff_dir/mxu.lef
    write_verilog $handoff_dir/mxu.v
    file copy -force $flow_dir/5_route.spef $handoff_dir/mxu.spef
    file copy -force $flow_dir/6_final.gds $handoff_dir/mxu.gds
}
