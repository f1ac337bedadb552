Later clock for registers and faster thresholds on late paths
=============================================================

After run ``eco-02`` sign-off still missed setup at SS by 7.9 ps on five ends: TLB walk-state
registers into the walker request slots' data, and two PE partial sums. The flow's own timing
could not see them first. It leaves ``scan_en`` free, and its worst ends were ``scan_en`` into
clock-gate enables and the AXI valid outputs, which sign-off holds at case 0 or times against
another reference register. Setup repair in the ECO stage took every one of its steps back, since
none improved the worst end:

.. code-block:: text

          0 |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -19.630 |  -1423.1 |  308 | m_axi_arvalid
      final |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -19.639 |   -722.6 |  154 | m_axi_arvalid

The TLB paths lost 48 ps to skew: the walk-state register was clocked at 356 ps and the request
slot at 308 ps. The PE paths ran through LVT full adders, the TLB paths through LVT OA331 cells.

The ECO stage now picks the late ends with ``scan_en`` at case 0, as in functional sign-off. A
register or macro that captures them takes its clock one buffer later when its inputs other than
the scan input keep 40 ps of hold slack and its outputs 40 ps of setup slack (the scan input's
short path is padded by the hold repair that follows). Setup repair runs with ``scan_en`` at case
0, because shift runs at 10 ns. Cells on the paths that still miss after it move to the SLVT
cell of the same footprint. Flow run ``eco-03`` (RTL of commit 10777b0) clocked 12 request-slot
registers and three macros later and moved 62 cells.

=========================  ==========  ==========
sign-off slack, func       eco-02      eco-03
=========================  ==========  ==========
setup WNS at SS (ps)       -7.9        +1.1
failing ends at SS         5           0
setup TNS at SS (ps)       -19         0
hold WNS (ps)              +7.7        +7.7
=========================  ==========  ==========

The figures come from sign-off's slack check alone (runs ``slack-d`` for ``eco-02`` rebuilt, and
``slack-e``). The worst end is now a PE partial sum at +1.1 ps. The flow's own worst slack stays at
-19.7 ps, on the AXI valid outputs that sign-off passes by 46 ps against its reference register.
