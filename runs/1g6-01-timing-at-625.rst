Release 1.1 timed at 625 ps, and the grade's first placements
==============================================================

Run ``1g6-t0``: the routed layout of release 1.1 (``make eco1``, equal to release-11's) timed at SS
against the grade's constraints (the 1.1 copy with ``clk_period`` 625), on the SS extraction of
sign-off run release-11, in a session of its own with the port budgets restated against the built
tree, as sign-off times it (``make grade-period-report``, ``grade/period_report.tcl``). Every
endpoint's worst path under +50 ps was written, and ``grade/path_classes.py`` counted them by class.
Worst setup slack -37.7 ps; 1,356 endpoints under 0 ps, 4,063 under 31 ps (5% of the period).

==========================  ========  =========  ========
class                       < 0 ps    < 31 ps    worst ps
==========================  ========  =========  ========
MBIST bus (from u_mbist)    15        110        -31.2
array: PE second stage      620       1,131      -37.7
array: PE first stage       98        469        -23.4
array: other                0         2          +27.6
TLB                         175       583        -31.3
accumulators                85        395        -26.5
weight buffer               124       148        -34.6
activation buffer           69        273        -29.3
address generators          84        199        -32.3
AXI port, pin paths         73        562        -12.2
AXI port, internal          7         133        -26.5
other                       6         58         -8.5
total                       1,356     4,063
==========================  ========  =========  ========

The largest groups by endpoint and start: ``psum_q`` of row r+1 from ``psum_q`` of row r (517),
from ``product_carry_q`` (80); the first stage ``product_sum_q`` from ``weight_q`` (71); the weight
buffer's macro write data from ``u_wbuf.head`` (116); the accumulators' macro write data from
``u_acc.write_last`` (43) and ``window_wr`` (33); the TLB's request slots from the walkers' state
(30) and ``fifo_head`` (28), ``s1_vpn`` from the walkers' state (27); the address generators' 48-bit
address adds (``ctx_va_q``, ``check_va``, ``addr_va``); MBIST's ``bus_bg`` and ``bus_en`` into the
compare registers beside the macros and the accumulators' write data. The plan's estimate from the
666 ps report (2,248 endpoints under 42 ps) counted differently; these counts are the ones timed at
625 ps.

Placement trials
----------------

The grade's copy with only the period changed, synthesized at 625 ps (84,783 cells, 26,600
registers; synthesis's own estimate -390 ps) and placed with scan flops, clock gates, OCV and
uncertainty, ideal clocks, at SS:

- ``1g6-p0``, no threshold budget: WNS -54.7 ps, TNS -28.7 ns, 1,104 endpoints under 0 ps.
- ``1g6-p1``, with the flow's threshold budget (33%): placement moved 8,304 cells on the failing
  paths to SLVT before repair (13.1% to 21.4% SLVT), and repair ended at 16.9%. WNS -35.9 ps,
  TNS -4.6 ns, 464 endpoints under 0 ps.

For comparison, release 1.0's placement at 666 ps had WNS -19.5 ps and 76 failing endpoints.

==========================  ==================  ==================
class, placed               1g6-p0 (< 0, worst)  1g6-p1 (< 0, worst)
==========================  ==================  ==================
MBIST bus                   18, -48.6           5, -8.6
array: PE second stage      509, -54.7          158, -36.2
array: PE first stage       2, -8.3             0, +10.6
TLB                         114, -40.2          108, -28.3
accumulators                6, -7.0             2, -9.2
weight buffer               35, -23.1           8, -15.5
activation buffer           33, -38.1           22, -18.3
address generators          70, -48.3           31, -24.6
AXI port, pin paths         311, -46.1          129, -35.1
AXI port, internal          6, -16.9            1, -6.3
==========================  ==================  ==================

Vt closed the PE's first stage and the AXI port's internal paths at placement, and brought MBIST's
bus within 9 ps. It did not close the PE's second stage (-36.2 ps, still the worst class), the
TLB, the address generators or the two buffers' macro inputs, so these get the RTL changes of the
plan, each in a patch of its own. The AXI pin paths are timed on ideal clocks at placement; in
release 1.0 they closed after the tree, where the flow restates the port budgets against it.
