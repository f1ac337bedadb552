set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    return {}
}

# the clock port that a register's clock pin traces back to, through clock gates and buffers
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [driver_of $net] kind source
        if {$kind eq "port"} { return $source }
        if {$kind ne "cell"} { return "" }
        set inst [$source getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} { return "" }
        set iterm $next
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

# serpentine order through bands of rows
proc serpentine {flops} {
    set band 5.4
    set keyed {}
    foreach inst $flops {
        lassign [location $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list [expr {$row * 1e6 + ($row % 2 ? -$x : $x)}] $inst]
    }
    lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }
}

# equal slices of a list
proc slices {items count} {
    set total [llength $items]
    set parts {}
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

proc sort_by {axis flops} {
    set index [expr {$axis eq "x" ? 0 : 1}]
    set keyed [lmap inst $flops { list [lindex [location $inst] $index] $inst }]
    lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }
}

# removes a net that drives nothing, and the cells that only fed it
proc drop_dead_net {net} {
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        set loaded 0
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
            if {[$iterm isOutputSignal]} { set loaded 1 } else { lappend inputs $other }
        }
        if {$loaded} continue
        odb::dbInst_destroy $inst
        foreach other $inputs { drop_dead_net $other }
    }
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc stitch {chain flops} {
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # the port gets its own buffer, so the last flop drives no outside load
    set bterm [$::block findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    set name "scan_out\[$chain\]"
    if {$old ne "NULL"} {
        $bterm disconnect
        $old rename "${name}_tie"
        drop_dead_net $old
    }
    set port [odb::dbNet_create $::block $name]
    $bterm connect $port
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# scan flops by clock domain
set engine_flops {}
set fabric_flops {}
set stray_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_port [$inst findITerm CLK]] {
        clk { lappend engine_flops $inst }
        hclk { lappend fabric_flops $inst }
        default { lappend stray_flops $inst }
    }
}

# a flop on no scan clock keeps its own data in shift
foreach inst $stray_flops {
    [$inst findITerm SI] connect [[$inst findITerm D] getNet]
    puts "warning: [$inst getName] is on no scan clock and is left out of the chains"
}

# engine chains: columns, then rows within each, so each chain covers one patch of the die
set columns [expr {int(sqrt($scan_chains_engine))}]
set rows [expr {$scan_chains_engine / $columns}]
set chains {}
foreach column [slices [sort_by x $engine_flops] $columns] {
    foreach patch [slices [sort_by y $column] $rows] {
        lappend chains [serpentine $patch]
    }
}
lappend chains [serpentine $fabric_flops]

set report [open $report_dir/scan_chains.rpt w]
set chain 0
foreach flops $chains {
    stitch $chain $flops
    set first [[lindex $flops 0] getName]
    set last [[lindex $flops end] getName]
    puts $report "chain $chain [expr {$chain < $scan_chains_engine ? "clk" : "hclk"}] [llength $flops] $first $last"
    incr chain
}
puts $report "unchained [llength $stray_flops]"
close $report
puts "scan chains: [lmap flops $chains { llength $flops }]"
