Sign-off run 1g6-02 of the 1.6 GHz grade
========================================

``make signoff-1g6 SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8`` ran on commit 18583f5 in the
working checkout, on flow run ``1g6-f15`` (the ECO stage's port clock buffer on the AXI port's reset
synchronizer, ``runs/1g6-02-closure-trials.rst``), with the hand-off views of that layout in
``views/1g6`` and the IR window of the grade's own workload profile. It ran every check and ended
**SIGNOFF PASS** after 36 minutes of checks (about 40 with the flow's up-to-date stages and the
hand-off views): 30 checks passed, and frozen, antenna, levels and record had nothing to judge
(record wrote the grade's 23 figures to ``runs/signoff.csv``, replacing those of ``1g6-01``).
``signoff/pending`` held only the project's own flow row, which sign-off does not read.

Excerpt of the report::

    PASS  rebuilt (4 of 4), lock (3 of 3), design (14 of 14), bench (17 of 17), coverage (3 of 3)
    PASS  mutants      29 of 30 and 19 of 20 caught
    PASS  gatesim      24 of 24 items
    PASS  size, structure, equiv (6 of 6), rtl, crossings (9 of 9)
    PASS  placement, macros, grid, routing, drc, lvs, parasitics, corners, electrical (13 of 13)
    PASS  slack        48 of 48 items passed
            setup/func/SS: 0.000598 ns, m_axi_awready to u_axi.u_aw_slots.port_slot/D
            output_setup/func/SS: 0.002551 ns, u_axi.u_w_slots.select[5]/QN to m_axi_wdata[165]
            hold/func/SS: 0.01281 ns, m_axi_wready to u_axi.u_w_slots.port_slot/D
    PASS  clocks       22 of 22 (port registers of clk within 17.6 ps of the mean at SS, limit 31.25)
    PASS  power        198.8 mW on test=workload at TT
    PASS  ir           drop/VDD 1.3893 %, drop/VSS 1.4681 % (at most 2.4)
    PASS  faults       28 of 28
    PASS  exceptions, constrained, sdc, goals (3 of 3)
    SIGNOFF PASS mxu_1g6: 30 passed; not applicable: frozen, antenna, levels, record

Figures beside release 1.1 (``release-11``):

============================  ==========================  ==========================
figure                        ``mxu_1g6``, 625 ps         ``mxu_eco1``, 666 ps
============================  ==========================  ==========================
setup at SS                   +0.6 ps                     +2.6 ps
hold at FF                    +2.8 ps                     +3.5 ps
IR drop VDD / VSS             1.39% / 1.47%               1.34% / 1.57%
power in the IR run (TT)      198.8 mW                    177.0 mW
cell area                     20,289 um2                  18,326 um2
synthesized cells             91,080                      84,431
registers                     29,178                      26,600
SLVT share (own check)        21.04% of 126,790 cells     16.76% of 110,854 cells
throughput                    96.73%                      96.74%
============================  ==========================  ==========================

The worst setup end is the input ``m_axi_awready`` into the AW slot's ``port_slot`` register (+0.6
ps; +1.9 ps in ``1g6-01``). ``m_axi_wvalid``, -3.1 ps in ``1g6-01``, is no longer among the worst
ends; the ``rst_n`` paths into the five reset-gated outputs pass with +9.9 ps.

After the run, on the same layout and the run's extraction: ``make grade-check-handoff`` passed 26
of 26 items, ``make grade-port-clocks`` and ``make grade-correlation`` wrote
``runs/port-clocks-1g6.tsv`` and ``runs/timing-correlation-1g6.tsv`` (108 of 120 ends within 2 ps;
the W slots' select hold at SS reads 6.1 ps pessimistic in the flow, the reset-gated outputs 2.7 ps
at FF). The own checks (``make -k grade-checks``, run beside the sign-off) gave clock gating 99.53%,
SLVT 21.04%, scan 17 of 17, no unknown output after reset on the RTL or the netlist, memory enables
0 and 0, idle 10.54% and frozen 36.40%, and TAP and MBIST 42 of 42 without delays and at SS and
FF. Two own checks still miss, as on ``1g6-f14``: the starting utilization (64.37% against 62% +- 1)
and the TAP test's timing checks at FF (2 hits outside the first stages of synchronizers). The IR
profile, made again on ``1g6-f15`` (``make grade-ir-profile`` into a scratch folder, then copied to
``doc/ir_profile_1g6.csv``), picks the same window (step 14, 9,004.7 to 9,645.8 ns, hottest tile
11.55 mW), so ``signoff/power_window_1g6.toml`` is unchanged.

After this run, the TAP check's two FF hits were read as removal hits of ``rst_n`` on the second
stages of the reset synchronizers (the kit's cell model names them hold checks of ``RESETN``). The
project's cell models now name them ``$removal``, and the check lets a synchronizer's stages take the
removal or recovery of their shared reset (commit 8efc91f). Run again on ``1g6-f15``: TAP and MBIST 42
of 42 at SS and FF, 0 hits outside synchronizer first stages and their reset release (238 hits at SS,
140 at FF, all on synchronizers); the bad cases fail.
