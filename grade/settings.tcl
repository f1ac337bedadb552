# The grade's cells fill the free area of the fixed outline at about 69% on average, above the
# array region's limit, so its array region is not thinned (floorplan item open for the grade).
set array_reserve 0

# At 625 ps the write slots' select registers, between m_axi_wready and m_axi_wdata, have no slack
# to give on either side, and the tree clocked them 25 ps after the mean arrival (1g6-f18).
set port_register_align 1
