Placement: density of the array region
======================================

The floorplan check measures 62.8% of cell area in the array region (115 x 101 um at 54, 13)
after placement, against its limit of 60%. The plan wants the PE array at about 55%.

Cause
-----

The region is not denser than the rest of the core. The placer reports the least density that
the netlist allows::

    [WARNING GPL-0302] Target density 0.5500 is too low for the available free area.
    [INFO GPL-1004] Minimum Feasible Density        0.6251 (cell_area / free_area)

At 62% starting utilization, with scan flops swapped in and the macro halos kept free, the cells
fill 62.5% of the free area on average. The plan's channels at about 40% assumed some
10,000 um2 of cells outside the array, and the scan netlist has about 14,000 um2 in all. The
array region can only come under 60% if the channels and bands go well above 65%.

Two placements from the same power-grid database were compared.

==================================  ==========  ========  ========  ===========
placement                           array (%)   WNS (ps)  TNS (ps)  utilization
==================================  ==========  ========  ========  ===========
density 0.60 (as committed)         63.1        -9.0      -29       68.1%
density 0.55 (raised to 0.61)       62.8        -8.9      -40       68.0%
one free site beside array cells    60.6        -9.8      -104      68.6%
==================================  ==========  ========  ========  ===========

The padded run placed globally, gave the 42,408 cells in the region one free site on their
left, and placed again from there. It raised the placer's target to 0.66 elsewhere and tripled
the negative slack for two points of density.

Result
------

Neither change went into the flow. The array density stays a failing item of the floorplan
check until the plan's target is set against the measured cell area, or the outline is fixed
with room for the scan and repair growth. A fence (an exclusive region for the array) was not
tried, because flat synthesis leaves the array's logic cells unnamed, so a group could hold
only its registers.
