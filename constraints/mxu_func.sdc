set clk_period 666
set hclk_period 2500
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

# test_mode is tied low in functional operation. It selects the reset bypass, so rst_n would
# otherwise be timed as a synchronous reset of every engine register.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] mxu_common.sdc]

# engine ports
port_budget clk 0.65 [get_ports m_axi_*]
port_budget clk 0.45 [get_ports desc_*]
port_budget clk 0.50 [get_ports ptw_*]

# fabric ports
port_budget hclk 0.40 [get_ports {ahb_* irq hresetn}]

# scan_en is low in functional operation and changes only between shift and capture, when the
# clocks are slow. Its budget counts from the engine clock's mean arrival, which the crossing bounds
# do not take off, so its paths into the hclk chain and the TAP's clock gates are bounded to one
# hclk period.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports scan_en] -to [get_clocks {hclk tck}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {hclk tck}]

# scan ports, timed at speed while scan_en is free
port_budget clk 0.40 [get_ports $engine_scan]
port_budget hclk 0.40 [get_ports $fabric_scan]

# test access port
tap_budget 0.40
