Own target checks on the routed layout
======================================

Every target of ``checks/checks.mk`` and each of its ``-bad`` variants was run on the final
routed database of the flow (``6_final.odb`` of the run that finished routing at 05:03, copied
with its ``5_route.spef``, ``1_synth.v``, ``2_floorplan.def`` and scan chain report so that a
later flow run could not change the inputs halfway). The netlist written from that database has
the same routing as ``5_route.odb``, and the router's own extraction (``5_route.spef``) gave the
parasitics of the power check. No parasitics were estimated.

Frozen window
-------------

The ``frozen`` test of the testbench reports a window that starts when the walker returns the
fault and ends 1,500 cycles after the slot is seen full. On the routed netlist that window spans
145.5 to 1,772.6 ns, and most of it is the faulting tile still computing the k-blocks before its
resume point, so it measured 92.5% of full load. The save macros were hardly enabled in it.

The frozen state is the interval in which the registered fault flag (``freeze[0]`` of
``mxu_fault``) is high: the bank is copied into the save macros and the next tile's loads run.
The testbench must not reach into the design, so a monitor (``tests/freeze_monitor.sv``) is
bound into ``mxu_fault`` in an RTL run of the same test. It reports the first interval of the
flag, and the netlist run then dumps exactly that window. The netlist has no hierarchy to bind
into, so both runs count the port handshakes (AR, R, AW, W, walker requests, descriptors) and
sum the read addresses over the window, and ``checks/run_window.sh`` fails when the counts or
the bench's own window figures differ, or when the RTL run reports no interval.

::

    FIGURE freeze_start_ns 640.359
    FIGURE freeze_end_ns 728.271
    FIGURE freeze_cycles 132
    FIGURE freeze_intervals 1
    FIGURE freeze_port_events 157        (netlist run: window_port_events 157)
    FIGURE freeze_port_addresses c0575600 (netlist run: window_port_addresses c0575600)

The flag is high for 132 cycles (88 ns) in this test, once. In that window the save macros are
enabled on 96.9% of cycles, the accumulators on 48.9% (reads of the frozen bank), the weight
buffers on 80.9% (the next tile's weights) and the activation buffers not at all.

=====================================  ======================  =============  ======  =======
window                                 span                    std. cells     ratio   limit
=====================================  ======================  =============  ======  =======
workload (full load)                   33.6 to 11,313.0 ns     51.06 mW       100%
idle                                   33.0 to 2,031.0 ns      5.11 mW        10.01%  15%
frozen, window reported by the bench   145.5 to 1,772.6 ns     47.25 mW       92.54%  45%
frozen, fault flag high                640.4 to 728.3 ns       19.29 mW       37.77%  45%
=====================================  ======================  =============  ======  =======

The earlier figure of 60.19% came from the placed database with estimated parasitics and the
bench's window of that time (145.5 to 1,187.1 ns).

Results
-------

All times are the end of each target on the same day.

========================  ============================================  ================  ==============================  ======  =====
target                    figure                                        limit             netlist or run                  result  time
========================  ============================================  ================  ==============================  ======  =====
check-power               power_idle_ratio 10.01%                       at most 15%       layout netlist, 5_route.spef    PASS    05:17
check-power               power_frozen_ratio 37.77%                     at most 45%       layout netlist, 5_route.spef    PASS    05:17
check-power-bad           power_idle_ratio 100.00%                      must fail         workload activity as idle       FAIL    05:21
check-tap-netlist         bench run tap passes, MBIST in 6 reads        BENCH PASS         layout netlist                  PASS    05:21
check-tap-netlist-bad     bench run tap fails (IR capture 0000)         must fail         layout netlist, tdo cut         FAIL    05:22
check-cells               clock_gating 99.42% of 26,621 flops           at least 95%      synthesized netlist             PASS    05:23
check-cells               utilization 61.91% of 39,757 um2              62% +- 1          floorplan DEF                   PASS    05:23
check-cells               clock_gating 99.42% of 26,621 flops           at least 95%      layout netlist                  PASS    05:23
check-cells               slvt_share 12.72% of 107,920 cells            at most 35%       layout netlist                  PASS    05:23
check-cells-bad           0.00%, 84.74%, 76.56%                         must fail         patched netlist and DEF         FAIL    05:23
check-scan                scan_shift 17 of 17 chains                    17                layout netlist                  PASS    05:23
check-scan-bad            scan_shift 16 of 17 chains                    must fail         layout netlist, one chain cut   FAIL    05:24
check-xcheck              xcheck_rtl 0 of 11 unknown                    0                 RTL                             PASS    05:24
check-xcheck              xcheck_netlist 0 of 11 unknown                0                 synthesized netlist             PASS    05:24
check-xcheck-bad          xcheck_rtl 4 of 11 unknown                    must fail         RTL, port slots without reset   FAIL    05:24
check-enables             memory_enables_idle 0                         0                 RTL, idle run                   PASS    05:24
check-enables             memory_enables_load 0 unused of 101,592       0                 RTL, workload run               PASS    05:24
check-enables-bad         memory_enables_idle 12,000                    must fail         RTL, abuf always enabled        FAIL    05:24
========================  ============================================  ================  ==============================  ======  =====

Every ``-bad`` target exited with success, which means that its check failed as it must.

Failures and gaps
-----------------

``check-xcheck-bad`` could not run at first: its fault pattern (the reset of ``arvalid_q`` in
``mxu_axi.sv``) is no longer in the RTL, because the AR port now comes from ``mxu_port_slots``.
The fault now removes the reset term from ``slot_stay`` of ``mxu_port_slots``, which leaves
``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``ptw_req_valid`` unknown after reset.

The netlist half of ``check-xcheck`` runs on the synthesized netlist, and ``check-enables`` on
the RTL, not on the routed layout. The macro access rates that ``check-power`` prints come from
the routed netlist's dump. The SRAM power of the ratios' runs is not in the standard-cell
figures and rests on the typical-only macro models.
