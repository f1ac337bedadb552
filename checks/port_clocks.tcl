# Clock arrivals that an integrating level balances against, in one corner a session: for each clock,
# the mean over its registers (macros left out, as the port budgets count it), the register nearest
# that mean which the budgets take as reference, and the spread of the registers behind the ports
# of each group.
source [file join [file dirname [info script]] corner_session.tcl]

set corner $::env(CORNER)
open_corner_session $corner $::env(CHECK_DB) $::env(CHECK_SPEF)

# each register's latency midway between early and late, as the budgets take it (sign-off's own
# procedure of the constraints, which leaves macros, clock gates and dividers out)
set latencies {}
set arrival {}
set clock_of {}
foreach clock {clk hclk tck} {
    set corners [::clock_arrival::sinks $clock]
    if {[dict size $corners] != 1} { error "$clock has arrivals at [dict size $corners] corners; one corner a session" }
    set pins [lindex [dict values $corners] 0]
    if {![dict size $pins]} { error "no register of $clock has a propagated arrival" }
    dict for {pin time} $pins {
        set name [get_full_name $pin]
        dict set latencies $clock $name $time
        dict set arrival $name $time
        dict set clock_of $name $clock
    }
}

# the registers behind each port group
set groups {
    axi m_axi_*
    descriptor desc_*
    walker ptw_*
    ahb {ahb_* irq}
    tap {tms tdi tdo}
}
# A register on the falling edge (the TAP's tdo): its latency from the falling edge, midway between
# early and late, under the clock name with ' fall'.
proc falling_register {pin} {
    set name [get_full_name $pin]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp {\((\S+) v\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        error "$name is no register of a known clock, nor one on a falling edge: $text"
    }
    set fall [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 1]]
    dict set ::arrival $name [expr {($early + $late) / 2 - $fall}]
    dict set ::clock_of $name "$clock fall"
}

proc port_registers {ports} {
    set found {}
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                set clock_pin [file dirname [get_full_name $pin]]
                foreach candidate [list $clock_pin/CLK $clock_pin/CLKN] {
                    if {[dict exists $::arrival $candidate]} { dict set found $candidate 1 }
                }
            }
        } else {
            foreach pin [get_fanin -to $port -startpoints_only -flat] {
                set name [get_full_name $pin]
                if {[dict exists $::arrival $name]} {
                    dict set found $name 1
                } elseif {[string first / $name] >= 0} {
                    falling_register $pin
                    dict set found $name 1
                }
            }
        }
    }
    return [dict keys $found]
}

set out [open $::env(CHECK_OUT) w]
puts $out "corner\titem\tclock\tregisters\tmin_ps\tmean_ps\tmax_ps\treference\treference_ps"
foreach clock {clk hclk tck} {
    set times [dict values [dict get $latencies $clock]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set words [at_mean_arrival $clock]
    set at [lsearch $words -reference_pin]
    if {$at < 0} { error "$clock has no reference register" }
    set reference [get_full_name [lindex $words $at+1]]
    puts $out [format "%s\tall registers\t%s\t%d\t%.1f\t%.1f\t%.1f\t%s\t%.1f" $corner $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] $reference [dict get $arrival $reference]]
}
foreach {group ports} $groups {
    set pins [port_registers $ports]
    if {![llength $pins]} { error "no register behind the $group ports" }
    set by_clock {}
    foreach pin $pins { dict lappend by_clock [dict get $clock_of $pin] [dict get $arrival $pin] }
    dict for {clock times} $by_clock {
        puts $out [format "%s\t%s ports\t%s\t%d\t%.1f\t%.1f\t%.1f\t-\t-" $corner $group $clock [llength $times] \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
}
close $out
puts "wrote $::env(CHECK_OUT)"
