# settings of the 1.6 GHz grade, read after flow/settings.tcl

# SLVT up to 33% of the cells by the flow's count, against the specification's 35%
set vt_budget_pct 33
set vt_spend_slack 0
set vt_spend_registers 1
set vt_final_swap 1
set hold_buffer_recovery 1

# The AXI port's slot registers (data, control and select copies) and capture registers in 16 rows
# under the north pins. The placer keeps other cells out of the band, so it holds only these.
set north_register_band {4.32 {^u_axi\.(u_(w|ar|aw)_slots\.|r_|b_)}}

# useful skew on internal registers only: port registers stay near the mean arrival
set skew_port_registers 0

# A port register that launches a late path, and would leave the mean arrival by moving one buffer
# up, may take a clock buffer of its own on that net: the AXI port's reset synchronizer, whose
# path into the five reset-gated outputs runs from the die's centre to the north pins
set port_clock_buffer BUFx3_ASAP7_75t_L
