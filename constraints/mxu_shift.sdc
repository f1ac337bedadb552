set clk_period 10000
set hclk_period 10000
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

# scan shift holds both test controls high, which selects every scan input, opens the clock
# gates and hands the engine reset to the port
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] mxu_common.sdc]

# engine and scan ports
port_budget clk 0.40 [get_ports [concat m_axi_* desc_* ptw_* $engine_scan]]

# fabric ports
port_budget hclk 0.40 [get_ports [concat ahb_* irq hresetn $fabric_scan]]

# test access port
tap_budget 0.40
