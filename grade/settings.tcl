# The AXI port's slot registers (data, control and select copies) and capture registers in 16 rows
# under the north pins. The placer keeps other cells out of the band, so it holds only these.
set north_register_band {4.32 {^u_axi\.(u_(w|ar|aw)_slots\.|r_|b_)}}
