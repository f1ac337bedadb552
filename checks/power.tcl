set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# typical corner for power
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib.gz]
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# activity of one window, in the dump's picoseconds
read_vcd -scope mxu_tb/dut {*}$::env(ACTIVITY_OPTIONS) $::env(VCD_FILE)
report_activity_annotation > $::env(RESULT_FILE).annotation
report_power -digits 6 > $::env(RESULT_FILE).report
