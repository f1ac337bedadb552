source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(SOURCES_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M9 straps of each supply, as boxes in microns
proc straps {name} {
    set boxes {}
    foreach swire [[$::block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend boxes [lmap value [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] { expr {double($value) / $::dbu} }]
        }
    }
    return $boxes
}

# A bump feeds the straps under its pad, so each gets points along them within the pad.
set pad_half [expr {$bump_pad / 2}]
set points {VDD {} VSS {}}
set handle [open $::env(SOURCES_BUMPS)]
foreach line [split [read $handle] \n] {
    if {[llength $line] != 4} continue
    lassign $line net layer x y
    foreach box [straps $net] {
        lassign $box llx lly urx ury
        if {$urx < $x - $pad_half || $llx > $x + $pad_half} continue
        set center [expr {($llx + $urx) / 2}]
        for {set offset -$pad_half} {$offset <= $pad_half + 1e-6} {set offset [expr {$offset + $bump_point_step}]} {
            set point_y [expr {$y + $offset}]
            if {$point_y < $lly || $point_y > $ury} continue
            dict lappend points $net [format {["M9", %.3f, %.3f]} $center $point_y]
        }
    }
}
close $handle

set output [open $::env(SOURCES_FILE) w]
puts $output {[power]}
foreach net {VDD VSS} {
    puts $output "sources.$net = \[[join [dict get $points $net] {, }]\]"
    puts "$net: [llength [dict get $points $net]] points"
}
close $output
