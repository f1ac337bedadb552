set clk_period 666
set hclk_period 2500
set tck_period 20000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
create_clock -name tck -period $tck_period [get_ports tck]

# test_mode is tied low in functional operation. It selects the reset bypass, so rst_n would
# otherwise be timed as a synchronous reset of every engine register.
set_case_analysis 0 [get_ports test_mode]

# scan_en is tied low in functional operation and only rises in the shift mode, whose own
# constraints time it. Left free here it would be timed at speed into every clock-gate enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mxu_common.sdc]

# engine ports
port_budget clk 0.65 [get_ports m_axi_*]
port_budget clk 0.45 [get_ports desc_*]
port_budget clk 0.50 [get_ports ptw_*]

# fabric ports
port_budget hclk 0.40 [get_ports {ahb_* irq hresetn}]

# scan ports
port_budget clk 0.40 [get_ports $engine_scan]
port_budget hclk 0.40 [get_ports $fabric_scan]

# test access port
tap_budget 0.40
