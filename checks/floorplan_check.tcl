set flow [file join [file dirname [info script]] .. flow]
source $flow/settings.tcl
source $flow/regions.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
    source $::env(CHECK_SETTINGS)
}

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

# a miss that signoff/pending lists under floorplan-DESIGN-ITEM stays open and fails nothing
set design $::env(CHECK_DESIGN)
set pending_file [file join [file dirname [info script]] .. signoff pending]
set pending {}
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend pending [lindex [split $line] 0]
    }
    close $handle
}

set failures 0
proc verdict {ok item text} {
    if {$ok} {
        set word pass
    } elseif {"floorplan-$::design-$item" in $::pending} {
        set word open
    } else {
        set word FAIL
        incr ::failures
    }
    puts [format "%-5s %-18s %s" $word $item $text]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
set core [$block getCoreArea]
set die [$block getDieArea]

# a floorplan has its cells unplaced, a placed design has them on rows
set placed 0
set unplaced 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[$inst isPlaced]} { incr placed } else { incr unplaced }
}
set stage [expr {$placed > $unplaced ? "placed" : "floorplan"}]
puts "checking the $stage design in $::env(CHECK_DEF)"

# utilization: cells and macros over the core, taps aside
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ([um [$core dx]] * [um [$core dy]])}]

# outline: the specification's 62% starting utilization near 1.3:1, fixed at freeze
set target_utilization 0.62
set aspect_ratio 1.3
set outline [format "core %.3f x %.3f um, settings %.3f x %.3f um" [um [$core dx]] [um [$core dy]] $core_width $core_height]
verdict [expr {abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001}] outline $outline
set text [format "%.1f%% of the core, target %.0f%% at the floorplan" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
if {$stage eq "floorplan"} {
    verdict [expr {abs($utilization - $target_utilization) <= 0.01}] utilization $text
} else {
    puts "info  utilization       $text"
}
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($ratio - $aspect_ratio) <= 0.02}] aspect_ratio [format "core %.3f:1, target %.2f:1" $ratio $aspect_ratio]

# macros: count, fit, overlap, grid
set units {u_tlb 4 fakeram7_128x64 u_abuf 4 fakeram_256x64 u_wbuf 2 fakeram_256x64 u_acc 8 fakeregfile_128x64 u_fault 4 fakeram_256x64}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach {unit count master} $units {
    set found {}
    foreach inst $macros {
        if {[regexp [format {^%s[./]g_[a-z]+\\?\[([0-9]+)\\?\]} $unit] [$inst getName] -> index] && [[$inst getMaster] getName] eq $master} {
            lappend found [list $index $inst]
        }
    }
    set members($unit) [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
    verdict [expr {[llength $found] == $count}] macro_count "$unit has [llength $found] of $count $master"
}
verdict [expr {[llength $macros] == 22}] macro_total "[llength $macros] macros"

set outside {}
set off_grid {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    set grid [expr {max(1, [$tech getManufacturingGrid])}]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend off_grid [$inst getName]
    }
}
verdict [expr {![llength $outside]}] macro_fit "macros outside the core: [llength $outside] [lrange $outside 0 2]"
verdict [expr {![llength $off_grid]}] macro_grid "macros off the manufacturing grid: [llength $off_grid]"

proc overlap {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        if {[overlap [[lindex $macros $i] getBBox] [[lindex $macros $j] getBBox]]} { incr overlaps }
    }
}
verdict [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping pairs"

# back-to-back pairs with pins outward: the west one as drawn, the east one mirrored, abutted
set bad_pairs {}
foreach unit {u_tlb u_abuf u_wbuf u_acc u_fault} {
    foreach {west east} $members($unit) {
        set wbox [$west getBBox]
        set ebox [$east getBBox]
        if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY" || [$wbox xMax] != [$ebox xMin] || [$wbox yMin] != [$ebox yMin]} {
            lappend bad_pairs "[$west getName]/[$east getName]"
        }
    }
}
verdict [expr {![llength $bad_pairs]}] macro_orientation "pairs not back to back with pins outward: [llength $bad_pairs] [lrange $bad_pairs 0 1]"

# regions: TLB and activations west, weights and save east, accumulators north of the array
set third [expr {[$die dx] / 3}]
set misplaced {}
foreach unit {u_tlb u_abuf} {
    foreach inst $members($unit) { if {[[$inst getBBox] xMax] > $third} { lappend misplaced [$inst getName] } }
}
foreach unit {u_wbuf u_fault} {
    foreach inst $members($unit) { if {[[$inst getBBox] xMin] < 2 * $third} { lappend misplaced [$inst getName] } }
}
foreach inst $members(u_acc) {
    if {[[$inst getBBox] yMin] < [$die dy] / 2} { lappend misplaced [$inst getName] }
}
verdict [expr {![llength $misplaced]}] macro_regions "macros outside their region: [llength $misplaced] [lrange $misplaced 0 2]"

# keep-outs: no cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] keep_outs "$intruders cells inside a macro halo of $macro_halo um"

# pin sides and layers
set wrong_side {}
set wrong_layer {}
lassign $signal_layers lowest highest
set low_level [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
foreach {side patterns} $pin_sides {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set wanted 1 }
        }
        if {!$wanted} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level < $low_level || $level > $high_level} { lappend wrong_layer $name }
                set edge [switch $side {
                    top { expr {[$box yMax] == [$die yMax]} }
                    bottom { expr {[$box yMin] == [$die yMin]} }
                    left { expr {[$box xMin] == [$die xMin]} }
                    right { expr {[$box xMax] == [$die xMax]} }
                }]
                if {!$edge} { lappend wrong_side $name }
            }
        }
    }
}
verdict [expr {![llength $wrong_side]}] pin_sides "pins off their edge: [llength $wrong_side] [lrange $wrong_side 0 3]"
verdict [expr {![llength $wrong_layer]}] pin_layers "pins outside $lowest to $highest: [llength $wrong_layer]"
verdict [expr {$high_level <= [[$tech findLayer M7] getRoutingLevel]}] routing_layers "signals on $lowest to $highest"

if {$stage eq "floorplan"} {
    puts "[expr {$failures ? "FAILED" : "passed"}]: $failures failures"
    exit [expr {$failures ? 1 : 0}]
}

# the array region's density
set region [array_region]
lassign $region llx lly urx ury
set region_area [expr {($urx - $llx) * ($ury - $lly)}]
set cells 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set dx [expr {min([um [$box xMax]], $urx) - max([um [$box xMin]], $llx)}]
    set dy [expr {min([um [$box yMax]], $ury) - max([um [$box yMin]], $lly)}]
    if {$dx > 0 && $dy > 0} { set cells [expr {$cells + $dx * $dy}] }
}
set density [expr {$region_area > 0 ? $cells / $region_area : 1.0}]
verdict [expr {$density <= $array_density_limit}] array_density \
    [format "%.1f%% in %.0f x %.0f um at (%.0f, %.0f), limit %.0f%%" [expr {100 * $density}] [expr {$urx - $llx}] [expr {$ury - $lly}] $llx $lly [expr {100 * $array_density_limit}]]

# scan chains, traced from each scan input through buffers
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}
# the next scan input or scan output behind a net, through the buffer and inverter trees of repair
proc next_in_chain {net} {
    set level [list $net]
    for {set depth 0} {$depth < 24 && [llength $level]} {incr depth} {
        set next_level {}
        foreach net $level {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [loads_of $net] {
                if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop [$iterm getInst]] }
            }
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next_level $output }
                }
            }
        }
        set level $next_level
    }
    return {}
}

set chain_count [expr {$scan_chains_engine + $scan_chains_fabric}]
set lengths {}
set broken {}
set bad_ends {}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend broken $chain
        lappend lengths 0
        continue
    }
    set net [$bterm getNet]
    set length 0
    set last ""
    set end ""
    while {1} {
        lassign [next_in_chain $net] kind item
        if {$kind eq "flop"} {
            incr length
            set last $item
            set net [[$item findITerm QN] getNet]
            if {$net eq "NULL" || $length > 100000} break
        } else {
            if {$kind eq "port"} { set end $item }
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} { lappend broken $chain }
    if {$last ne "" && [regexp {sync[^/]*[./]meta} [$last getName]]} { lappend bad_ends $chain }
    lappend lengths $length
    incr chained $length
}
set scan_flops 0
set excluded {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    incr scan_flops
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} { lappend excluded [$inst getName] }
    }
}
verdict [expr {![llength $broken]}] scan_chains "$chain_count chains, broken: [llength $broken] $broken"
verdict [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops in chains"
set engine_lengths [lrange $lengths 0 [expr {$scan_chains_engine - 1}]]
set longest [tcl::mathfunc::max {*}$engine_lengths]
set shortest [tcl::mathfunc::min {*}$engine_lengths]
set spread [expr {$longest > 0 ? double($longest - $shortest) / $longest : 1.0}]
verdict [expr {$spread <= $scan_balance}] scan_balance [format "clk chains %d to %d flops (%.1f%%), limit %.0f%%" $shortest $longest [expr {100 * $spread}] [expr {100 * $scan_balance}]]
foreach length [lrange $lengths $scan_chains_engine end] {
    puts [format "info  scan_fabric        hclk chain %d flops, %.0f%% of the longest clk chain: it holds every hclk scan flop, and a chain never changes clock" $length [expr {100.0 * $length / max(1, $longest)}]]
}
verdict [expr {![llength $excluded]}] scan_exclusions "scan flops in the TAP or a synchronizer: [llength $excluded] [lrange $excluded 0 1]"
verdict [expr {![llength $bad_ends]}] scan_ends "chains ending on a synchronizer's first stage: $bad_ends"

# scan enable: a buffer tree from the port to every scan flop
set enable_net [[$block findBTerm scan_en] getNet]
set direct [llength [loads_of $enable_net]]
set reached 0
set level [list $enable_net]
while {[llength $level]} {
    set next_level {}
    foreach net $level {
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SE"} {
                incr reached
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} { lappend next_level $output }
            }
        }
    }
    set level $next_level
}
verdict [expr {$direct <= $scan_enable_fanout && $reached == $scan_flops}] scan_enable \
    "scan_en drives $direct pins itself, limit $scan_enable_fanout, and reaches $reached of $scan_flops scan enables through buffers"

puts "[expr {$failures ? "FAILED" : "passed"}]: $failures failures"
if {$failures} { exit 1 }
exit 0
