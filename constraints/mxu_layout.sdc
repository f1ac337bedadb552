source [file join [file dirname [info script]] mxu_func.sdc]

# The layout is repaired with scan_en free, so that the scan paths get their hold repair in the
# same pass. Functional sign-off holds it low.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, when the clocks are slow. Its budget counts from
# the engine clock's mean arrival, which the crossing bounds do not take off, so its paths into the
# hclk chain and the TAP's clock gates are bounded to one hclk period.
set_max_delay -ignore_clock_latency $hclk_period -from [get_ports scan_en] -to [get_clocks {hclk tck}]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {hclk tck}]
