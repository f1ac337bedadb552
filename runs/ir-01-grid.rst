Power grid: static drop at the bump rows and register files
===========================================================

The first whole sign-off run failed the static drop on both supplies, against the limit of 2.4%
at the workload's power (175 mW on each net)::

    fail drop/VDD: 5.4029 % (at most 2.4), 37.8 mV at u_tlb.g_way[0].u_ram.u_macro (18.458, 15.12)
    fail drop/VSS: 3.9591 % (at most 2.4), 27.7 mV at u_acc.g_mem[3].u_ram.u_macro (100.884, 144)

Cause
-----

The drop was not confined to the macros. Binned over the die in 10 um squares, the VDD pins
below y = 40 um dropped 20 to 36 mV, the cells beside the corner bump at (1.5, 0.5) um included,
while the middle of the die dropped 5 to 10 mV. VSS showed the same picture mirrored, with 20 to
28 mV over the whole band above y = 140 um.

In that layout the bump rows nearest the die edges fed nothing. The M8 strap of the lowest VDD
row would have been centred 0.56 um below the core, and pdngen drops a strap whose centre lies
outside the core, so the lowest VDD strap on M8 was the one of the second row at y = 50.52 um.
The VSS row at y = 175.5 um lost its strap in the same way, leaving 138.02 um as the highest.
The M9 straps under those bumps therefore met their own net only one row further in, and the
current from the lowest VDD row was nil (no current on any VDD M9 strap at y = 30 um). The south
of the die was fed from 50 um away through the M7 straps, 0.544 um wide at a 10.8 um pitch.

The mesh was thin even where it was fed. One 2 um strap of each net every 50 um on M8 and M9,
or every 25 um over the array, gives 10 or 5 ohm a square at 0.401 ohm a square for the metal.
Rebuilding the grid with a denser mesh alone on the same placement and power (see below) left
3.3% on VDD and 3.2% on VSS, all of it at the accumulator's register files
(``u_acc.g_mem[i].u_ram.u_macro``). The core straps stop at their halo, and each register file
was fed only by the M5 pair over its pin edge. Each draws 8.3 mW in the workload (about 12 mA),
which left through six M5 to M6 vias of two cuts, about 2 mA and 12 mV each.

Fix
---

``flow/power.tcl`` now has two changes.

* M8 and M9 carry a uniform mesh over the whole die, 2 um straps of each net at a seventh of the
  bump pitch (7.143 um), VSS half that pitch from VDD. The bump pitch is seven mesh pitches, an
  odd number, so every bump column and row has a strap of its own net centred under it, and each
  16 um pad covers three of them. The edge rows reach the core as well, because the mesh has straps of
  both nets within a few micrometres of each core edge. The array band on M8 and M9 is gone,
  since the mesh is denser than it was.
* Each register-file grid has three more M5 pairs, 1.6 um apart, over the inner part of the
  macro and at least 1.3 um from its pins. With the pin edge pair, the macro now has 24 M5 to M6
  vias on each net in place of 6. pdngen placed only three pairs, however many were asked for.

M1 to M7 outside the register files are unchanged. The mesh adds no signal track blockage,
since signals stay on M2 to M7.

``flow/power_sources.tcl`` now writes the ``[power]`` table line, so that its output can be
included as it is. With three straps under each pad, the feed points rose from 90 to 252 on
each net.

Judging the change
------------------

The change was first judged with the sign-off drop script on the layout and instance power of
the failing run, with its grid removed and rebuilt by the grid part of ``flow/power.tcl`` and the
feed points taken from the new straps. That layout was routed, so pdngen left out 165 VIA45s at
the write-buffer and fault macros, which made the estimate a little pessimistic.

============================  ===========  ===========
grid, failing run's layout    VDD          VSS
============================  ===========  ===========
as built                      5.40%        3.96%
mesh only                     3.32%        3.17%
mesh and register-file M5     1.15%        1.29%
============================  ===========  ===========

Results
-------

The flow then ran again from synthesis to GDS with the new grid. The clock tree, routing and
ECO scripts had changed in the working tree since the previous run, so the timing below is not
the grid's alone. The floorplan was identical to that of the previous run.

The drop figures before the change are those of the failing sign-off run, whose layout had a
die of 228.1 x 176.0 um. The other columns compare the routed run just before this one
(``build/flow/mxu``, same RTL and floorplan, 229.4 x 177.1 um) with this run. Timing is the
route stage's estimate and that after the ECO step, each at SS and FF.

========================================  ===============  ===============
figure                                    before           this run
========================================  ===============  ===============
sign-off drop, VDD                        5.40% (37.8 mV)  1.28% (8.99 mV)
sign-off drop, VSS                        3.96% (27.7 mV)  1.70% (11.9 mV)
feed points on each net                   90               252
router violations (drc_count)             0                0
unrouted nets                             0                0
setup WNS, SS, route stage (ps)           -39.3            -56.2
setup TNS, SS, route stage (ps)           -14070           -14265
setup WNS, SS, after ECO (ps)                              -51.5
setup TNS, SS, after ECO (ps)                              -13516
setup WNS, FF, after ECO (ps)             +64.9            +77.3
hold WNS, SS, after ECO (ps)              +15.7            +17.7
hold WNS, FF, after ECO (ps)              +1.2             +1.0
global route overflow (tracks)            148              104
utilization, routed                       73%              74%
========================================  ===============  ===============

The run before this one had no ECO step, so its hold and FF figures are from its route summary.

Sign-off's power and ir checks on this layout (176.4 mW) read::

    PASS  ir           2 of 2 items passed, 1701 s
    drop/VDD: 1.2839 % (at most 2.4), 8.99 mV at macro_clock_buffer_14 (183.249, 141.75)
    drop/VSS: 1.7036 % (at most 2.4), 11.9 mV at clkbuf_2_1__f__028206_ (166.536, 163.08)

The worst VSS pin lies on the M2 rail at y = 163.08 um north of the register files, which pdngen
reports with no via up over two strap pitches (PDN-0257) between x = 155.5 and 179.7 um.

Not checked
-----------

Only the power and ir checks of the sign-off command ran on this layout, so drc, lvs and the
rest are not yet seen with the denser M8 and M9. Metal density on M8 and M9 is now 56%, which
the router's checker does not judge. Current density is not judged either, and ASAP7 states no
limit for it.

Comments in ``flow/power.tcl`` were reworded after the run. The power stage was run again with
the final file, and its special nets in ``3_power.def`` were identical to those judged here.

The grid section of the project plan still describes M8 and M9 straps at half the bump pitch over
the array only.
