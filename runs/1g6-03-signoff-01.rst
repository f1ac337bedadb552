Sign-off run 1g6-01 of the 1.6 GHz grade
========================================

``signoff run signoff/mxu_1g6.toml -j 8 --record`` ran on commit 519e66d in the working checkout, on
flow run ``1g6-f14`` (``make grade-final``; 6_final.def sha256 1fc6c8de20fb...), with the IR window
of the grade's own workload profile and the grade's hand-off views. It ran every check and ended
**SIGNOFF OPEN** after 69 minutes: 29 checks passed, ``slack`` is open on its pending row, and
frozen, antenna, levels and record had nothing to judge (record wrote the grade's 23 figures to
``runs/signoff.csv``). The run was not repeated without ``--record``.

Excerpt of the report::

    PASS  lock, design, bench (17 of 17), coverage (lines 98.36%, branches 95.42%)
    PASS  mutants      29 of 30 and 19 of 20 caught
    PASS  gatesim      24 of 24 items
    PASS  size, equiv (6 of 6), rtl, structure, crossings (9 of 9)
    PASS  placement, macros, grid, routing, drc, lvs, parasitics, corners, electrical
    OPEN  slack        47 of 48 items passed
            fail output_setup/func/SS: -0.003149 ns, u_axi_rst_sync.q/QN to m_axi_wvalid;
            1 of 437 endpoints miss [open: on the pending list]
    PASS  clocks       22 of 22 (port registers of clk within 17.6 ps of the mean at SS, limit 31.25)
    PASS  power        198.8 mW on test=workload at TT; ir VDD 1.39%, VSS 1.47% (at most 2.4)
    PASS  faults       28 of 28
    PASS  sdc, constrained, goals (3 of 3: throughput 96.73%, die 40,768.5 um2)
    SIGNOFF OPEN mxu_1g6 (not signed off): 29 passed; open: slack

Figures beside release 1.1 (``release-11``):

============================  ==========================  ==========================
figure                        ``mxu_1g6``, 625 ps         ``mxu_eco1``, 666 ps
============================  ==========================  ==========================
setup at SS                   -3.1 ps (one output end)    +2.6 ps
hold at FF                    +2.8 ps                     +3.5 ps
IR drop VDD / VSS             1.39% / 1.47%               1.34% / 1.57%
power in the IR run (TT)      198.8 mW                    177.0 mW
cell area                     20,289 um2                  18,326 um2
synthesized cells             91,080                      84,431
registers                     29,178                      26,600
SLVT share (own check)        21.04% of 126,790 cells     16.76% of 110,854 cells
throughput                    96.73%                      96.74%
============================  ==========================  ==========================

The failing end is ``m_axi_wvalid`` from the port's reset synchronizer ``u_axi_rst_sync.q``: its
clock is at the mean arrival, every cell on the path is SLVT, and the test-mode mux in front of the
gate takes 50 ps of the 202 ps path. It is the only end under 0 ps at every corner. The flow times
it 4.6 ps worse (-7.7 ps) than sign-off (``runs/timing-correlation-1g6.tsv``).

The two mutant survivors are new to the grade's copy: ``mxu_tlb.sv:975``, a walk's end stuck at 1
(``walk_ending``), and ``mxu_st_agu.sv:143``, ``check_page_next`` stuck at 1, in the TLB and
address-generator patches. The bars pass with them; no better test was written in this work.

The bench applies the grade's clock at 626 ps, since its time precision of 1 ps rounds the half
period of 312.5 ps up; sign-off's power check reports it and accepts it within 1%.
