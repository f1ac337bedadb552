First whole sign-off
====================

The first whole sign-off run (``full-01``) read the layout of flow run ``flow-07``, routed from the RTL as it
stood before commit e8ac7e7, and the RTL and bench of commit e8ac7e7. It took 92 minutes on four cores and
ended in SIGNOFF FAIL with 15 checks passed. Every class of miss that it showed is listed below with what
followed.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - check
     - report line
     - cause and fix
   * - structure
     - 62 constant outputs, 70 unread inputs not listed
     - the AXI fields of single INCR beats and the reserved or ignored descriptor bits; listed under
       ``[[allow]]`` with their reasons
   * - rtl
     - ``$mem_v2`` in no Liberty file
     - staging entries and feeder commands were arrays written under several gated clocks; each now has
       its own registers (commit d10da58)
   * - crossings
     - 3,500 crossings with no entry
     - entries written from the drafts: synchronizers, the engine reset into its synchronizers and its
       asynchronous assertion, handshake data as qualified, and TRST
   * - electrical
     - 81 ports meet logic with no buffer
     - ``buffer_ports`` after the scan stitch (commit 1e9186d)
   * - lvs, parasitics, routing
     - a VDD to VSS short, one open net, 1,217 router markers at the register files
     - the register files' own M5 straps (run ``flow-07a``)
   * - ir
     - VDD 5.40%, VSS 3.96% against 2.4%
     - edge bump rows fed nothing and the register files had six vias up; denser M8 and M9 mesh and more
       register-file straps (run ``ir-01``)
   * - slack
     - setup -113 ps at SS, AXI ready into clock-gate enables
     - every port input registered first (commit 1af5974), port-slot control ungated (commit 10777b0)
   * - clocks
     - port skew 39.8 ps at SS against 33.3 ps
     - open
   * - drc
     - three V4 and V5 spacing markers beside the register files
     - the same straps; not yet judged again by the deck
   * - mutants
     - 25 of 30 caught, 85% needed
     - the restore into the second bank and an IDCODE read after a reset by TMS were added to the bench
   * - equiv
     - five registers of the sequencer differ from the synthesized netlist
     - the synthesized netlist was rewritten after the layout's own synthesis; later runs read one flow run
   * - record
     - no runs/signoff.csv
     - written by the last run with ``--record``

Passed: lock, size, placement, design, grid, corners, coverage, macros, power, bench, gatesim (22 of 22, on
the synthesized and the final netlist from three random starts and all ones), exceptions, constrained, sdc
and goals (``bench_mac_utilization_pct`` 96.74).

The second run (``layout-02``) judged only the layout, logic and timing checks on flow run ``flow-09``
(commit 10777b0). Structure, crossings, lvs, equiv, rtl, electrical and parasitics then passed, and setup at
SS read -34.4 ps (451 endpoints) with 24 AXI outputs at -5.4 ps.

The last pass on the final layout (flow run ``flow-10``, commit 309884c) was split in two on one RTL. Run
``final-03`` judged the layout, logic and timing checks with ``--record`` (71 minutes on six cores): 23
checks passed, among them routing with no marker, DRC, LVS, clocks (port skew 20.4 ps), electrical rules,
the RTL check, equivalence and the static drop (VDD 1.31%, VSS 1.62%). Setup at SS missed by 10.2 ps on 6
of 54,526 endpoints (TNS -30 ps), all from the activation buffer's staging head into macro 0's write data;
TT and FF met setup by 62.6 and 92.6 ps, and hold held at every corner (+7.7 ps at FF). Goals reported an
error only because the bench was left out of that run. Run ``function-03`` judged the bench, coverage and
mutants on the same RTL and passed them all.

.. list-table::
   :header-rows: 1

   * - figure
     - full-01
     - final-03
   * - setup at SS (ps)
     - -113.1
     - -10.2
   * - hold at FF (ps)
     - +0.9
     - +7.7
   * - router markers
     - 1,217
     - 0
   * - static drop, worst rail
     - 5.40%
     - 1.62%
   * - port skew at SS (ps)
     - 39.8
     - 20.4
   * - placed cells
     - 106,241
     - 117,187

The equivalence proof of the routed netlist against the RTL (``make equiv``) stayed undecided twice, after
19 and 24 minutes, without and with the resets named. The synthesized netlist is proved equal to the RTL in
about a minute.
