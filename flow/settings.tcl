set design mxu
set site asap7sc7p5t
set macro_masters {fakeram_256x64 fakeram7_128x64 fakeregfile_128x64}

# floorplan
set target_utilization 0.62
set aspect_ratio 1.3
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

# power grid
set bump_pitch 50.0
set rail_width 0.018
set array_strap_factor 2

# scan
set scan_chains_engine 16
set scan_chains_fabric 1
set scan_balance 0.10
set scan_masters {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude {u_tap[./]* *_sync[./]meta* *_sync[./]q*}

# placement
set place_density 0.60
set array_density_limit 0.60
