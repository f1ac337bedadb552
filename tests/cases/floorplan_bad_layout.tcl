set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# one accumulator macro turned to face its partner
foreach inst [$block getInsts] {
    if {[regexp {^u_acc[./]g_mem\\?\[1\\?\]} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}

# one AXI data pin on the south edge
place_pin -pin_name {m_axi_wdata[0]} -layer M5 -location {100 0} -pin_size {0.024 0.2} -force_to_die_boundary

# one chain cut from its output
[$block findBTerm {scan_out[3]}] disconnect

# twenty scan enables taken off the buffer tree onto the port's own net
set enable [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
    if {$moved == 20} break
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $enable
    incr moved
}

write_def $::env(BAD_DEF)
