First routed pass to GDS
========================

The whole flow ran from the RTL of the working tree to ``6_final.gds`` in 8 min 47 s on 8
threads: synthesis 120 s, floorplan to power grid 7 s, placement 58 s, clock tree 161 s,
routing 134 s and the final stage with the GDS merge and the picture about 30 s.

The run before it stopped in extraction, after detailed routing had left 704 violations::

    [WARNING RCX-0572] Net net14218 touches metal of another net.
    [ERROR RCX-0577] 92 faults of the layout; no parasitics are kept.

The shorts among the router's violations stop extraction unless it is told to keep its result.
The option that does so is set in the tool include, and the routed timing below rests on that
extraction.

Results
-------

=====================================  ==============  ==============
figure                                 SS              FF
=====================================  ==============  ==============
setup WNS, placed, ideal clocks (ps)   -87.4
setup WNS, clock tree (ps)             -143.2          -4.1
setup WNS, routed, extracted (ps)      -119.2          +15.5
setup TNS, routed (ps)                 -51102          0
hold WNS, routed (ps)                  +1.8            +2.0
clk insertion, routed (ps)             364 to 421      208 to 251
clk latency spread (ps)                56.9            43.1
macros ahead of the registers (ps)     85.5            52.9
=====================================  ==============  ==============

=====================================  ==============
figure                                 value
=====================================  ==============
global route                           145 gcell edges over the derated capacity, all with free tracks; 0.0% of the die above 100%
unrouted nets                          0
router violations                      1,217
cell and macro area                    28,638 um2
utilization (cells and macros)         62.0% at the floorplan, 69% placed, 73% routed
hold buffers                           13,063
=====================================  ==============

The worst setup paths start at the AXI ready inputs, whose budget leaves about 233 ps inside,
and end on the clock gates and write counters of ``u_axi`` (``u_icg_w_port``, ``u_icg_aw_port``,
``writes_open``, ``drain_writes``). Clock gates are clocked some 120 ps before the registers, so
an enable that comes from a port misses by that much more. Of the hold buffers, chains ending on
scan inputs account for 6,634, data inputs 1,804 and other logic 627. None ends on a macro pin.

Not checked
-----------

The routed layout has not been through the sign-off command. Of the 1,217 router violations,
1,151 are on M4 in the band of the accumulator macros, at the register-file pin edges of the
previous record, and the rest are spacing faults on M5 and the V4 and V5 cuts. The array density
of the floorplan check still fails.
