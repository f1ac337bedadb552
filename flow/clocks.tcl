set macro_clock_names {clk rclk wclk}

# rising-edge arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin scene clock} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# clock pins of the rising-edge registers of a clock, clock gates and macros left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set cell [$pin instance]
        set master [get_property $cell ref_name]
        if {$master in $::macro_masters || [string match ICG* $master]} continue
        lappend pins $pin
    }
    return $pins
}

proc macro_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in $::macro_clock_names} { lappend found $iterm }
        }
    }
    return $found
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}
