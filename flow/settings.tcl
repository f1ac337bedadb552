set design mxu
set site asap7sc7p5t
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}

# floorplan
# outline fixed at RTL freeze (62% of the frozen netlist at 1.3:1)
set core_width 227.664
set core_height 175.230
set core_margin 1.08
set edge_strip 9.0
set south_band 12.0
set north_band 13.0
set macro_channel 10.0
set macro_stack_gap 4.32
set macro_halo 2.0
set signal_layers {M2 M7}
set pin_layers {M4 M5}
set pin_sides {
    top {m_axi_*}
    left {desc_* ptw_*}
    bottom {ahb_* irq tck tms tdi tdo trst_n scan_* test_mode clk rst_n hclk hresetn}
}
set centered_pins {m_axi_wready m_axi_wdata[*]}

# power grid
set bump_pitch 50.0
set rail_width 0.018
set array_strap_factor 2
set bump_pad 16.0
set bump_point_step 4.0

# scan
set scan_chains_engine 16
set scan_chains_fabric 1
set scan_balance 0.10
set scan_enable_fanout 16
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {u_tap[./]* *_sync[./]meta* *_sync[./]q*}

# placement
set place_density 0.60
set array_density_limit 0.65
# share of the array region kept free in global placement, in strips at this pitch (um)
set array_reserve 0.04
set array_strip_pitch 10.0

# clock tree
set clock_layers {M4 M7}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 25
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_clock_lead 60
set macro_clock_tolerance 10
set macro_buffer_guess 12.0
set hold_margin 5
set cts_setup_margin 10

# clocks whose port budgets count from the registers' mean arrival
set budget_clocks {clk hclk}

# routing
set route_setup_margin 5
set eco_setup_margin 3
set eco_hold_margin 2
set early_launch_slack 40
set early_clock_reach 40
set late_capture_slack 25
set route_layer_adjustment 0.25
set route_time_limit 2400
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# threshold budget: SLVT up to 33% of the cells by the flow's count, against the specification's
# 35%; placement moves the cells of paths under the slack to SLVT before repair
set vt_budget_pct 33
set vt_spend_slack 0
# whether registers on late paths may take SLVT as well
set vt_spend_registers 1
# whether the ECO stage moves the cells of paths still late after its hold repair to SLVT
set vt_final_swap 1
# whether the ECO stage takes a hold buffer out of a late path whose hold slack at each corner
# exceeds the buffer's own delay there and the margin
set hold_buffer_recovery 1

# The AXI port's slot registers (data, control and select copies) and capture registers in 16 rows
# under the north pins. The placer keeps other cells out of the band, so it holds only these.
set north_register_band {4.32 {^u_axi\.(u_(w|ar|aw)_slots\.|r_|b_)}}

# useful skew on internal registers only: port registers stay near the mean arrival
set skew_port_registers 0
# A port register that launches a late path, and would leave the mean arrival by moving one buffer
# up, may take a clock buffer of its own on that net, kept only within the window (ps) of the mean:
# the AXI port's reset synchronizer, whose paths into the reset-gated outputs run from the die's
# centre to the north pins
set port_clock_buffer BUFx3_ASAP7_75t_L
set port_register_window 20
set budget_ports {m_axi_* desc_* ptw_* ahb_* irq tms tdi tdo}

# settings of a trial, read last
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
