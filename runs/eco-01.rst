Setup repair after the clock tree and the ECO stage
===================================================

The routed run before this one met hold and routed clean, but missed setup at SS by 39.3 ps
(TNS -14.1 ns over some 2,000 ends). The worst paths were spread over the design: register to
register logic of about twenty levels (``u_abuf`` staging, ``u_tlb`` request slots, a PE's
``psum_q``, ``u_ld_agu``) and the AXI master outputs.

Cause
-----

Repair stopped because of its price of area, not for want of room. After the clock tree it
left -86.5 ps with half the core still free, and after global routing -41.6 ps. It judged
further steps not worth their area, and it left the clock tree alone because the miss was
over 4 % of the period.

The register paths lose about 43 ps to the clock, mostly the derates on an insertion of 320
to 380 ps (launch at 370.7 ps late, capture at 318.8 ps early, 8.5 ps given back by
reconvergence). Once repair is allowed to spend area, these close.

What remains falls into three groups, all at ports or clock gates:

* ``scan_en`` to the enables of the clock gates. The port budget (40 % of the period)
  counts from the registers' clock, while the gates near the root are clocked about 220 ps
  earlier (153 ps against 371 ps), so the gating check leaves about 110 ps for the
  ``scan_en`` buffer tree.
* AXI outputs (``m_axi_*valid`` from ``u_rst_sync.q``, ``m_axi_awaddr`` and ``m_axi_araddr``
  from the slot ``select`` registers). The 65 % output budget leaves about 210 ps, and the
  launching registers are clocked 35 to 50 ps after the reference pin of the budget.
* Inputs of the SRAMs (``u_abuf.g_mem[0]`` address), whose clock runs 60 ps ahead of the
  registers on purpose.

Changes
-------

* Repair prices area lower and, once the worst end is fixed, still closes the ends within
  reach. Both are settings of the layout tool alone, so they are kept with the tool's
  commands and sourced by the clock tree, routing and ECO stages through ``REPAIR_TCL``.
* Setup repair aims 10 ps past zero after the clock tree and 5 ps after global routing.
* After global routing, hold is repaired before setup. In the first full run the setup
  repair at global route was taken back as a whole (WNS -46.5 ps, TNS -9.7 ns, 1 % of area)
  because it had cost hold slack, since the fast corner began 10.7 ps short of hold.
* A new stage ``5_eco`` (``flow/eco.tcl``) runs between ``5_route`` and ``6_final``. It reads
  the routed SPEF at each corner, removes the fillers, and in an incremental global route
  moves the clock pin of each register that launches a failing path one buffer up the tree,
  if its inputs have at least 40 ps of setup slack and its outputs 40 ps of hold slack. It then
  repairs setup with a 3 ps margin and hold with a 2 ps margin, destroys the wires of every
  net whose cells or pins changed, routes in detail, fills, extracts again and reports.
  ``6_final`` reads ``5_eco``.

Results
-------

All figures come from the extracted SPEF, which is read for both corners.

=================================  ===========  ===========  ===========
figure                             before       5_route      5_eco
=================================  ===========  ===========  ===========
setup WNS, SS (ps)                 -39.3        -22.9        -22.9
setup TNS, SS (ps)                 -14,070      -1,423       -1,353
setup WNS, FF (ps)                 +64.9        +74.1        +79.9
hold WNS, SS (ps)                  +15.7        +17.7        +26.3
hold WNS, FF (ps)                  +1.2         +2.8         +9.3
router violations                  0            0            0
unrouted nets                      0            0            0
cells, without fillers and taps    107,942                   115,544
SLVT share of those cells          12.7 %                    18.4 %
design area (um2)                  28,912       29,454       29,596
=================================  ===========  ===========  ===========

The ends that still miss setup at SS after ``5_eco``:

=====================================  ======  ===========  ==========
group                                  ends    worst (ps)   total (ps)
=====================================  ======  ===========  ==========
``scan_en`` to clock-gate enables      72      -22.9        -721
AXI outputs                            227     -11.7        -576
SRAM inputs                            7       -12.2        -30
register to register                   6       -5.4         -16
other inputs                           11      -2.0         -10
=====================================  ======  ===========  ==========

The stage times rose: the clock tree from 158 s to 408 s, of which the closing of ends
within reach took most, and routing from 109 s to 269 s. The ECO stage took 67 s, and
detailed routing of its 4,335 changed nets ended with no violation.

Notes
-----

The power grid changed twice in the working tree during this work, so the three runs here
do not share one grid, and the same settings gave quite different slack at the clock tree
(-49.0 ps against -67.8 ps).

=====================================  ===========  ===========  ==========
run                                    5_route      5_eco        hold FF
=====================================  ===========  ===========  ==========
trial, earlier grid, no hold first     -23.1        -10.1        +8.2
full run, route repair taken back      -56.2        -49.8        +0.9
full run, hold first (above)           -22.9        -22.9        +9.3
=====================================  ===========  ===========  ==========

In the trial the ECO moved the clock of ``u_rst_sync.q`` up the tree, which took
``m_axi_*valid`` from -18.8 ps to met. In the full run without the hold guard it moved 46
registers and lost hold at FF (+0.9 ps), so the guard on output hold slack was added. The
last run moved only ``u_rst_sync.q``, and its ECO repair found no setup move worth its
price, so its WNS stayed at the ``scan_en`` gating paths. Repair does not change the clock
tree there, since the macro branches have already changed it after it was built.

The last run reused the clock-tree database of the run before it (same scripts, settings of
later stages only), so its stage stamp predates the settings file. Routing and the ECO were
run again from that database with the final scripts and gave the same summaries and the
same ``5_eco.odb``, byte for byte. Equivalence of the repaired netlist, which has rebuilt
cones of logic, and a sign-off run were not checked.
