Routing: pin access on the register files
=========================================

The first run to GDS left 1,217 router violations. Of these, 1,212 lay within 0.8 um of the pin
edges of the eight accumulator macros (fakeregfile_128x64, ``u_acc.g_mem[i].u_ram.u_macro``), and
1,151 were on M4. The rest were two V6 cut spacings beside the same macros, two M2 end-of-line
keep-outs at a register in the north band and one M1 open in the array.

Cause
-----

The register file's pins are 0.024 um squares on M4 at its outer edge. Its M4 supply stripes
start 0.048 um in from that edge, and its M4 obstruction only 0.1 um in, so the strip between
the pins and the obstruction is open. The router reached most pins with a V4 from an M5 track
that crosses the pin::

    NEW M4 ( 70284 127788 ) RECT ( 11 -12 61 12 )
    NEW M5 ( 70284 127696 ) ( * 127788 )
    NEW M4 ( 70284 127788 ) VIA45

The M4 enclosure of VIA45 is 0.046 um long, so it reaches 0.023 um past the via's centre towards
the stripe ends, and such vias broke the spacing, corner spacing or end-of-line rules of M4
to a stripe (or shorted to one where a pin is in line with a stripe)::

    violation type: Corner Spacing
        srcs: net:_026870_ net:VDD
        bbox = (70.2400, 127.8000) - (70.2610, 127.8240) on Layer M4

The count at each pin edge followed the M5 tracks and the core grid's M5 straps there. Where a
track crossed the pins the router used vias. Where a core strap happened to lie over the pins
(``g_mem[4]`` and ``g_mem[6]``), it took those tracks, the pins were reached along M4 from outside,
and the edge was clean.

=========  ==========  ===============================  ====================
macro      pin edge    M5 over the pins                 violations
=========  ==========  ===============================  ====================
g_mem[0]   53.568 W    track at the pin centre          333
g_mem[1]   70.288 E    track in the pin                 319
g_mem[2]   88.344 W    tracks beside the pin            13
g_mem[3]   105.064 E   track just inside the pin        121
g_mem[4]   123.120 W   core VSS strap                   0
g_mem[5]   139.840 E   track in the pin                 321
g_mem[6]   157.896 W   core VDD strap                   0
g_mem[7]   174.616 E   track just inside the pin        105
=========  ==========  ===============================  ====================

The routing blockages of the earlier attempt covered the open M4 strip itself. The wires on the
pins then broke their spacing to the blockage, which is why the count rose.

Fix
---

``flow/power.tcl`` gives the register files a grid of their own, one for each pin side (R0 and
MX with the pins west, MY and R180 with the pins east). Each has a VDD and a VSS strap on M5,
0.12 um wide and 0.072 um apart, with VIA45 down to the macro's stripes and vias up to the M6
straps. The strap nearest the pins covers the pin column and overlaps the stripe ends, so the M5
tracks over the pins are taken by supply metal, and the router reaches every pin along M4 from
outside the macro. pdngen ends a strap at its last via, which left the lowest pins (under the
first VDD stripe) open to vias again. The straps are therefore extended over the whole height of
the macro after pdngen.

Note that the macro grid has a halo, so the core grid's M5 straps now stop 2 um short of the
register files, and the macros are fed only through their own straps.

The change was first judged by rebuilding the grid on the clock-tree database of the previous
run and routing it again (about 3.5 minutes). The straps without the extension left 8 violations, all
at the lowest pin (``rdata_out[0]``) of four macros, and none with it. That database also showed
36 ``Port Not Drawn`` markers on the M9 supply pins, left by rebuilding a grid that had already
made its pins. The full run, which builds the grid once, has none.

Results
-------

The whole flow then ran from the RTL of the working tree to ``6_final.gds`` on 8 threads:
synthesis 115 s, placement 54 s, clock tree 136 s and routing 116 s. The RTL had changed since
the previous run, so the accumulator row sits elsewhere (``g_mem[2]`` at x = 88.668 um, for
example). The straps follow each instance, and the route summary reads::

    unrouted_nets 0
    drc_count 0

The slacks below come from the routed database with its extracted parasitics read back. The
route stage's own summary holds the global-route estimates (SS setup WNS -126.7 ps), because its
extraction is written to ``5_route.spef`` but not read in again. The timing differences come from
the new RTL, not from the grid. The flow-07 figures are those of its route summary.

=====================================  ==============  ==============
figure                                 flow-07         this run
=====================================  ==============  ==============
router violations                      1,217           0
violations on M4                       1,151           0
unrouted nets                          0               0
setup WNS, routed, SS (ps)             -119.2          -104.8
setup TNS, routed, SS (ps)             -51102          -73096
setup WNS, routed, FF (ps)             +15.5           +40.6
hold WNS, routed, SS (ps)              +1.8            +10.8
hold WNS, routed, FF (ps)              +2.0            +0.6
global route overflow (gcell edges)    145             142, all with free tracks
cell area (um2)                        17,924          17,899
utilization, routed                    73%             73%
=====================================  ==============  ==============

The worst setup paths now end at the AXI write outputs (``m_axi_wvalid`` at -104.8 ps, then
``m_axi_wdata``). A run of the whole flow a quarter of an hour earlier, on the RTL before
its last change and with the same grid, also routed with no violation.

Not checked
-----------

The router's checker, run afresh on ``6_final.odb``, found no marker either. It warns that the
11 back-to-back macro pairs abut with obstructions that meet, which the floorplan asks for and
which sign-off may judge on its own.

The routed layout has not been through the sign-off command, so the drop analysis of the new
macro grid is not yet seen. check_power_grid passes on both nets.
