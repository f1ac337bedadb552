Hand-off views from flow run eco-05
===================================

The hand-off views were built from the routed layout of flow run ``eco-05`` (``6_final.odb`` after the
ECO stage, with its own extraction ``5_eco.spef``), the layout that the whole sign-off run
``final-05`` judged. ``make -f flow/flow.mk handoff`` wrote them with two threads, one session a
corner, and ``-o`` on ``6_final.odb`` so that no stage of that layout ran again. The LEF and the
three Liberty views are committed in ``views/``. They must be written again from the closing layout
before the release, because the rebuilt check of sign-off compares them with the hand-off of the
layout that it judges.

Changes to the hand-off
-----------------------

==========================  =================================  ==================================
view                        before                             after
==========================  =================================  ==================================
parasitics                  ``5_route.spef``, before the ECO   ``5_eco.spef``, of the final layout
timing views' constraints   layout SDC, ``scan_en`` free       functional SDC without
                                                               ``set_driving_cell``
abstract LEF                shapes grown tenfold (4.6 MB),     each occupied layer blocked over
                            M1 to M7 not covered               the die (199 KB)
first line of LEF, Liberty  the tool's stamp                   the project's header
SDC                         every file of ``constraints/``     the two modes' files and
                                                               ``mxu_common.sdc``
==========================  =================================  ==================================

The make recipe puts the project's header in place of the tool's stamp in the built files, so the
committed views equal the built ones byte for byte and need no tolerance in the comparison.

Checks
------

``make -f checks/handoff.mk check-handoff check-handoff-bad`` ran on the views of ``eco-05`` against
``build/flow/mxu-r2`` and the report of ``final-05`` (7 minutes, of which 6 in the two layout
sessions). Every check passed on the views and failed on its bad input. The Liberty comparison was
run again once it read the output load with the pin's own capacitance, and the netlist read once
it took the fill and tap cells (278,411 without connections) as empty modules. The figures below
are from those runs.

=========================  ==================================================================  ======  =============================
check                      figure                                                              result  bad input (``tests/cases/``)
=========================  ==================================================================  ======  =============================
LEF against the DEF        229.824 x 177.39 um, 1178 pins, 1468 pin shapes equal               PASS    pin moved a track: FAIL
LEF obstructions           M1 to M7 covered over the whole outline                             PASS    M3 dropped: FAIL
LEF supply pins            VDD and VSS straps on M9 (also edge shapes on M8, as in the DEF)    PASS    VDD on M8: FAIL
Liberty against layout     every arc of the five port groups within 0.8 ps, SS and FF          PASS    20 ps on two arcs: FAIL
netlist read               linked by synthesis, 112,174 cells, 22 macros                       PASS    unknown cell: FAIL
netlist against the DEF    390,585 instances, 118,573 nets with 435,098 pins equal             PASS    swapped inputs: FAIL
DEF that sign-off read     sha256 a1ad46d8a7ae, as in ``final-05``                             PASS
mode SDC                   ``func`` and ``shift`` equal the files and hashes sign-off read     PASS    other uncertainty: FAIL
views' SDC                 functional SDC without driving cells, SS, TT and FF                 PASS    driving cells kept: FAIL
rebuilt (sign-off)         4 of 4 items, run ``build/handoff/so-1``                            PASS
=========================  ==================================================================  ======  =============================

Liberty against the layout
--------------------------

A session of one corner read ``6_final.odb``, ``5_eco.spef`` and the functional SDC without its
driving cells, set every port of a group to a delay of 0 at its clock and the uncertainty to 0, and
timed each port by data edge and clock edge. At each of SS and FF, 1164 setup, 1164 hold and twice
838 clock-to-output arcs were compared. The view's tables were read at no port slew and at the
SDC's load of 10 fF over the pin's own capacitance, where the load axis of each output starts.
Worst differences, view less layout, in ps:

==========  ========  ========  ========  ========  ========  ========
group       setup SS  hold SS   delay SS  setup FF  hold FF   delay FF
==========  ========  ========  ========  ========  ========  ========
AXI         +0.01     0.00      -0.57     +0.01     0.00      +0.34
descriptor  +0.01     0.00      -0.57     -0.01     0.00      -0.30
walker      +0.01     0.00      -0.57     0.00      0.00      +0.28
AHB         +0.25     0.00      +0.78     +0.13     0.00      +0.40
TAP         +0.01     0.00      +0.23     +0.01     0.00      +0.29
==========  ========  ========  ========  ========  ========  ========

The clock-to-output arcs of the view carry no on-chip derate, because the top derates them as the
arcs of its own cells, so they are compared with the constraints' cell derates applied (1.05 late,
0.95 early). The setup and hold constraints contain the derate. Without it the view's late delays
were up to 56 ps shorter than the layout's (``ahb_hrdata[0]`` at SS) and its early delays up to
27 ps longer. Read at 10 fF without the pin's own capacitance, the delays differed by up to 3.4 ps
(``m_axi_wdata[255]``).

What was not run
----------------

- The TT view was written but not compared with the layout.
- Ports outside the five groups (``rst_n``, ``trst_n``, ``hresetn``, ``irq``, scan ports) were not
  compared. ``rst_n`` and ``trst_n`` have setup arcs, and ``rst_n`` has arcs to the valid and
  ready outputs, which it clears.
- The timing views leave out exceptions that name ``-to`` (the crossing bounds between clocks). The
  views hold only arcs from a port's own clock, so the compared arcs lose nothing by it.
- The SRAMs have a typical view only, which every corner's view uses with the 10% derate. Arcs
  whose paths pass a macro are estimates.
- The GDS and SPEF of the hand-off are copies of ``6_final.gds`` and ``5_eco.spef`` and were not
  checked apart from that.
- The views of the closing layout and a whole sign-off run with them are still to come.

Closing layout
--------------

The committed views were written again from flow run ``flow-14`` (``make handoff handoff-views``).
``make check-handoff`` on it, against sign-off's slack check ``slack-j``: the LEF checks, the
Liberty against the layout (every arc within 0.8 ps at SS and FF), the netlist read and its
instances, nets and ports equal to the DEF pass. ``netlist_signoff_def`` failed there, because
the slack check alone reads the database and not the DEF; it is judged against the whole
sign-off run on that layout.

On flow run ``flow-16``, against the whole sign-off run ``final-07``, ``make check-handoff`` passed
every item: the LEF checks, the Liberty against the layout (within 0.8 ps at SS and FF), the
netlist read (110,876 cells, 22 macros), the netlist equal to the DEF that sign-off read (sha256
a4de46d02612) in its 393,535 instances and 117,300 nets, and each mode's SDC equal to what
sign-off read.
