set platform $::env(PLATFORM_DIR)
set netlist $::env(HANDOFF_NETLIST)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(THREADS)

foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
foreach macro $::env(MACROS) {
    read_liberty $lib_dir/$macro.lib
}

# fill and taps have no timing view, so they are read as the empty modules of the stub file
read_verilog $::env(HANDOFF_STUBS) $netlist
link_design $::env(DESIGN_TOP)

set cells [llength [get_cells *]]
set macros [llength [get_cells -quiet -filter "ref_name =~ fake*" *]]
puts "netlist_read $netlist linked with $cells cells, $macros of them macros [expr {$cells > 0 ? "PASS" : "FAIL"}]"
