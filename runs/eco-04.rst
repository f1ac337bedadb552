ECO stage on the RTL with the invalidation change
=================================================

The TLB change of commit ef9cfac (``inv_busy`` waits for stale walks) gave a new synthesized netlist
(85,653 cells against 84,595) and a new placement. With the ECO stage of run ``eco-03`` the layout
(run ``flow-12``) missed setup at SS in sign-off by 10.1 ps on 33 ends (run ``slack-f``): partial
sums of PE row 2, column 0 from row 1, which lost 63 ps to skew, AXI read data inputs, and the read
address outputs.

The flow's view of the port paths was off. Its ECO stage read the SDC before the SPEF, so the
reference register of the port budgets was picked on unextracted wires, and for outputs the flow
counts the reference register at its early arrival where sign-off counts it at its late one (326 ps
against 373 ps at SS). Inputs read alike once the SPEF came first. The ECO stage now reads the SPEF
before the SDC. Early launches are picked with ``scan_en`` at case 0 and judged by the hold of
their paths other than the scan chain's next input. Late captures need 25 ps of hold, where they
needed 40, and the hold repair that follows covers what the buffer takes. The threshold swap takes the registers of the
late paths as well.

==========================  ==========  ==========  ==========  ==========
sign-off slack, func        slack-f     slack-g     slack-h     slack-i
==========================  ==========  ==========  ==========  ==========
setup WNS at SS (ps)        -10.1       -3.9        -0.3        -22.5
failing ends at SS          33          5           1           11
hold WNS (ps)               +5.1        +3.0        +3.9        +3.1
==========================  ==========  ==========  ==========  ==========

``slack-g`` had the functional pick and the lower hold need, ``slack-h`` also the SPEF first and the
registers in the swap; that layout is flow run ``eco-04``. In ``slack-i`` the swap also took every
path within 10 ps of failing (700 cells); the hold repair then padded the ``m_axi_wready`` inputs
and they missed by 22.5 ps, so that trial was taken back.

The last miss is ``m_axi_rdata[183]`` into ``u_axi.r_data_q[183]``, 0.3 ps, through four hold
buffers that the port's minimum input delay of 0 needs at FF:

.. code-block:: text

   0.4329    0.8063 v input external delay
   0.0415    0.8511 v hold85880/Y (BUFx4_ASAP7_75t_R)
   0.0419    0.8930 v hold85881/Y (BUFx4_ASAP7_75t_R)
   0.0413    0.9343 v hold85882/Y (BUFx4_ASAP7_75t_R)
   0.0308    0.9651 v hold85883/Y (BUFx2_ASAP7_75t_R)
            -0.0003   slack (VIOLATED)

It is listed in signoff/pending. The ECO stage's clock changes in ``eco-04``: 8 registers clocked
one stage earlier, 39 registers and macros one buffer later, 247 cells moved to SLVT.

Whole sign-off on eco-04 and the port buffers
---------------------------------------------

The whole sign-off was started on ``eco-04`` as run ``final-04`` and stopped after 21 of its checks,
once two failures had shown. Its design check refused the thirteenth bench run (at most 12), and its
electrical check found three input ports that met logic with no buffer:

.. code-block:: text

   FAIL  design       13 of 14 items passed
           fail bench/runs: 13 runs (at most 12)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: m_axi_rresp[0], m_axi_rresp[1], m_axi_wready

The route stage's repair had taken those ports' buffers out as hold buffers. The ECO stage now puts a
``BUFx2`` back on every input port whose net reaches logic directly (four ports with ``test_mode``),
which is flow run ``eco-05``, and the stale-walk check moved into the ``registers`` run. Lock, size,
placement, structure, grid, crossings, equivalence, LVS, coverage, RTL, parasitics, corners, bench,
macros and power had passed in ``final-04``; the layout-dependent ones ran again in ``final-05``.

Whole sign-off final-05
-----------------------

Sign-off run ``final-05`` (-j 8, 68 minutes) on flow run ``eco-05``:

.. code-block:: text

   OPEN  slack        47 of 48 items passed, 837 s
           fail setup/func/SS: -0.005673 ns (at least 0), m_axi_wready to u_axi.u_w_slots.select[1]$_DFF_P_/D; 3 of 54527 endpoints miss, by 0.007271 ns in all [open: -0.3 ps at SS on 1 of 54,527 endpoin
   FAIL  record       12 of 15 items passed, 0 s
           fail listed: 10 figures are not in runs/signoff.csv (--record writes them): bench_cycles, bench_first_ar_cycle, bench_frozen_end_ns, bench_frozen_start_ns, bench_idle_end_ns and 5 more
           fail cell_area_um2: 18461, recorded as 18854 (within 377)
           fail excepted_endpoints: 12750, recorded as 13580 (within 0.02)
   SIGNOFF FAIL mxu (not signed off): 27 passed; failed: record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Hold was +3.8 ps and the worst rail 1.42% (VDD) in the profiled window. The record check failed
because runs/signoff.csv was not written again with ``--record``, which needs another whole run.
The pending row named the -0.3 ps of ``slack-h`` during this run and now names this run's figure.
