set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# one corner's cells, the macros' only view
set corner $::env(SDF_CORNER)
foreach vt {LVT RVT SLVT} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib]] end]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]] end]
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_db $::env(LAYOUT_DB)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

write_sdf -digits 4 {*}$::env(SDF_OPTIONS) $::env(SDF_OUT)
