Clock tree: scan_en paths into the hclk chain
=============================================

With the budgets read once, setup at the slow corner still missed by 178 ps. The worst
endpoints were the scan enables of the ``hclk`` chain and of the TAP's clock gates::

    u_csr.u_slot_command.request$_SDFFE_PP0P_/SE   604.05  798.84  -194.79 (VIOLATED)
    u_tap.u_ir_shift_gate.u_cell/SE                578.38  728.32  -149.94 (VIOLATED)

Cause
-----

``scan_en`` is budgeted against ``clk`` at 40% of the period, counted from the registers' mean
clock arrival (about 360 ps at SS). Its paths into ``hclk`` and ``tck`` registers fall under the
crossing bound of one engine period with ``-ignore_clock_latency``, but that option does not
take off the latency that the reference pin brings into the input delay. The path then starts at
about 630 ps against a bound of 666 ps. Setup repair spent its passes on these endpoints and
left the real datapath misses as they were.

Fix
---

``constraints/mxu_func.sdc`` bounds the paths from ``scan_en`` into ``hclk`` and ``tck`` to one
``hclk`` period, with no hold check. The enable is low in functional operation and changes only
between shift and capture.

=====================  =========  =========
figure                 before     after
=====================  =========  =========
setup WNS, SS (ps)     -177.9     -68.7
setup TNS, SS (ps)     -91371     -17479
hold WNS, SS (ps)      +8.7       +14.6
hold WNS, FF (ps)      +1.5       +3.2
setup WNS, FF (ps)     +46.6      +53.3
=====================  =========  =========

The rest are datapath misses at the slow corner (``u_axi.writes_open``, ``u_axi.drain_writes``,
the ``psum_q`` registers of PE rows 1, 2 and 7, AXI output valids and clock gate enables), from
-92 to -40 ps at the tree stage. The clock report of this run gave an engine insertion delay of
367 to 421 ps at SS and 212 to 262 ps at FF, and the macros 92.8 ps (SS) and 58.6 ps (FF) ahead
of the registers' mean.
