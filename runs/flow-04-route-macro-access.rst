Routing: pin access on the macros
=================================

The first routing stage passed global routing without overflow and stopped at the start of
detailed routing::

    [ERROR DRT-0073] No access point for u_tlb.g_way\[3\].u_ram.u_macro/rd_out[0] (fakeram7_128x64).
    3543 pins have none ... 3543 pins of blocks lie on no track of their layer

Cause
-----

The macro pins lie on M4 at y = 0.048 + n x 0.048 um inside the macro, and the M4 tracks at
0.012 + n x 0.048 um. The floorplan placed the macros on the row grid (0.27 um), which puts the
pins of most macros between tracks.

Fix
---

``flow/floorplan.tcl`` places each macro at a y that is a common multiple of the row height and
the M4 track pitch (2.16 um), found from the track grid, rounded up in the columns and down in
the accumulator row. Every macro then has its pins on tracks, and the floorplan check's pairs
stay back to back.

The second routing stage routed every net. Detailed routing stopped after five rounds with
1,228 violations, which it judged would not fall further, and filler placement then failed::

    [WARNING DRT-9910] 1228 violations are left after 5 rounds; this layout does not close.
    [ERROR DPL-0050] No fillers found for SLVTN.

That run is the next record.

=============================  =========================  =========================
figure                         first stage                second stage
=============================  =========================  =========================
global route overflow          124 edges over the         73 edges over the
                               derated capacity, all      derated capacity, all
                               with free tracks           with free tracks
setup WNS at global route, SS  -93.8 ps                   -88.6 ps after repair
hold WNS at global route, FF   -7.5 ps                    +0.8 ps after repair
detailed route                 no access point            1,228 violations
=============================  =========================  =========================
