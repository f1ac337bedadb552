source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps: VDD on the pitch, VSS half a pitch off in x and y, centred on the die
set bump_half [expr {$bump_pitch / 2}]
set bump_x [expr {fmod($die_width - $bump_half, $bump_pitch) / 2}]
set bump_y [expr {fmod($die_height - $bump_half, $bump_pitch) / 2}]

# the array is the hot spot, so it gets straps at half the pitch on M5 to M7
lassign [array_region] array_llx array_lly array_urx array_ury
proc band {low high pitch origin} {
    set first [expr {ceil(($low - $origin) / $pitch) * $pitch + $origin}]
    set count [expr {max(0, int(floor(($high - $first) / $pitch)) + 1)}]
    list $first $count
}

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# rails
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# lower straps, M5 and M7 upright, M6 across
set strap_pitch 5.4
set dense_pitch [expr {$strap_pitch / $array_strap_factor}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
lassign [band $array_llx $array_urx $strap_pitch [expr {$core_llx + 0.3 + $dense_pitch}]] first count
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$first - $core_llx}] -number_of_straps $count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
lassign [band $array_lly $array_ury $strap_pitch [expr {$core_lly + 0.513 + $dense_pitch}]] first count
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch \
    -offset [expr {$first - $core_lly}] -number_of_straps $count
set m7_pitch [expr {2 * $strap_pitch}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch -offset 1.0
lassign [band $array_llx $array_urx $m7_pitch [expr {$core_llx + 1.0 + $m7_pitch / 2}]] first count
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
    -offset [expr {$first - $core_llx}] -number_of_straps $count

# bump mesh
# The mesh pitch is a seventh of the bump pitch, an odd fraction, so a strap of each net is
# centred under every bump of that net and each pad covers three. It spans the whole die, because
# the bump rows at the die edges would otherwise meet no M8 strap of their own net in the core.
set mesh_width 2.0
set mesh_pitch [expr {$bump_pitch / 7}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$bump_y - $core_lly}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$bump_x - $core_llx}] -extend_to_boundary

# vias above M6 are spread to the cut spacing rules of the deck
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, whose supply pins run across on M4
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

# register files, an M5 pair at the pin edge
# Their M4 obstruction leaves a 0.1 um strip open along the pins, where a via that the router drops
# onto a pin comes within the spacing of the supply stripe ends. The pair takes the M5 tracks over
# the pins, so the pins are reached along M4 from outside the macro.
# pdngen centres a strap on its offset and keeps a set inside the macro. West, the VDD strap spans
# -0.012 to 0.108 um, over the pins and the stripe ends. East, it stops 0.06 um short of the edge,
# and its wide-metal spacing (0.072 um) bars the tracks over the pins.
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [expr {[$regfile getWidth] / double($dbu)}]
set edge_strap 0.12
set edge_spacing 0.072

# The core straps stop at the register file's halo, which would leave the pin edge pair to carry
# the macro's whole supply current through six M5 to M6 vias. Three more pairs over its inner part
# share that current, and they stay 1.3 um clear of the pins.
set inner_pitch 1.6
set inner_count 3
define_pdn_grid -name regfile_west -macro -cells fakeregfile_128x64 -orient {R0 MX} \
    -voltage_domains CORE -halo $macro_halo -starts_with POWER
add_pdn_stripe -grid regfile_west -layer M5 -width $edge_strap -spacing $edge_spacing \
    -pitch $regfile_width -offset [expr {$edge_strap / 2 - 0.012}] -number_of_straps 1
add_pdn_stripe -grid regfile_west -layer M5 -width $edge_strap -spacing $edge_spacing \
    -pitch $inner_pitch -offset [expr {$edge_strap / 2 - 0.012 + $inner_pitch}] -number_of_straps $inner_count
add_pdn_connect -grid regfile_west -layers {M4 M5}
add_pdn_connect -grid regfile_west -layers {M5 M6}
define_pdn_grid -name regfile_east -macro -cells fakeregfile_128x64 -orient {MY R180} \
    -voltage_domains CORE -halo $macro_halo -starts_with GROUND
add_pdn_stripe -grid regfile_east -layer M5 -width $edge_strap -spacing $edge_spacing \
    -pitch $regfile_width -offset [expr {$regfile_width - 2 * $edge_strap - $edge_spacing}] -number_of_straps 1
add_pdn_stripe -grid regfile_east -layer M5 -width $edge_strap -spacing $edge_spacing \
    -pitch $inner_pitch -offset [expr {$regfile_width - 2 * $edge_strap - $edge_spacing - $inner_count * $inner_pitch}] \
    -number_of_straps $inner_count
add_pdn_connect -grid regfile_east -layers {M4 M5}
add_pdn_connect -grid regfile_east -layers {M5 M6}

pdngen

# pdngen ends each strap at its last via, which leaves the pins below the first VDD stripe and
# above the last VSS stripe open to vias again, so the register files' straps run their full height
set m5 [[ord::get_db_tech] findLayer M5]
set reach [expr {round(0.2 * $dbu)}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $regfile} continue
    set box [$inst getBBox]
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [$shape getTechLayer] ne $m5} continue
                if {[$shape xMin] < [$box xMin] - $reach || [$shape xMax] > [$box xMax] + $reach} continue
                if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
                odb::dbSBox_create $wire $m5 [$shape xMin] [$box yMin] [$shape xMax] [$box yMax] STRIPE
            }
        }
    }
}
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites for the drop analysis
set report [open $report_dir/bumps.rpt w]
for {set x $bump_x} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $bump_y} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
        puts $report [format "VDD M9 %.3f %.3f" $x $y]
        set vss_x [expr {$x + $bump_half}]
        set vss_y [expr {$y + $bump_half}]
        if {$vss_x < $die_width && $vss_y < $die_height} {
            puts $report [format "VSS M9 %.3f %.3f" $vss_x $vss_y]
        }
    }
}
close $report

save_stage 3_power
