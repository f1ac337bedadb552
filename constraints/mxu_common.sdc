set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only, so their delays and checks carry twice the cells' derate
foreach macro {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

source /opt/signoff/sdc.tcl

# port budgets, as shares of the clock period from the registers' mean clock arrival
proc port_budget {clock share ports} {
    set period [set ::${clock}_period]
    set outside [at_mean_arrival $clock]
    set delay [expr {$share * $period}]
    set inputs [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 -add_delay $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 -add_delay $outputs
    }
}

# test access port, against the tck pin
proc tap_budget {share} {
    set delay [expr {$share * $::tck_period}]
    set_input_delay -clock tck -max $delay [get_ports {tms tdi}]
    set_input_delay -clock tck -min 0 -add_delay [get_ports {tms tdi}]
    set_output_delay -clock tck -max $delay [get_ports tdo]
    set_output_delay -clock tck -min 0 -add_delay [get_ports tdo]
}

# scan chains 0 to 15 run on clk, chain 16 on hclk
set engine_scan {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend engine_scan scan_in[$chain] scan_out[$chain]
}
set fabric_scan {scan_in[16] scan_out[16]}

# Test controls are timed to clk alone. Their paths into the fabric chain are then crossings,
# which the bounds below cover.
port_budget clk 0.40 [get_ports {scan_en test_mode}]

# rst_n asserts without a clock and releases through its two-stage synchronizer, so its paths
# are bounded to one engine period and get no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP while tck may be stopped, so it is bounded to one tck period and gets
# no hold check
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# clk and hclk are asynchronous. The register crossings pass through synchronizers, Gray counts
# and handshakes, so each direction is bounded to one engine period and has no hold check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# clk and tck are asynchronous. The MBIST start crosses by a handshake. The result word changes
# only with done, and the TAP's status register loads it once the synchronized done is high, so
# each path is bounded the same way.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
