Sign-off run final-08 of the mended block
=========================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=8 THREADS=8`` ran on commit c632367 in the working
checkout, on flow run flow-17 (``runs/flow-17-mended-layout.rst``). It ended SIGNOFF FAIL after about
50 minutes, with 27 checks passed and three failed. It wrote its figures to ``runs/signoff.csv``, so
its own record check had nothing to compare. The own checks that ``make signoff`` runs after the
command did not run.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed, 1902 s
           fail synth/test=reset_host: fails from seed2: BENCH FAIL 13623000 cycle 20455: tile 129 not done
                after 20000 cycles (state 2, 0 of 16 rows written)
           fail final/test=reset_host: fails from seed2: (the same)
   FAIL  clocks       21 of 22 items passed, 2573 s
           fail port_skew/func/SS/clk: 0.046797 ns (at most 0.0333), u_acc.write_sum[21]$_DFF_P_/CLK at
                0.3714, mean 0.3246; 5 of 1529 port registers over
   ERROR faults       27 of 35 items passed, 864 s
           error status_path_of_1_0: tests/faults/status_path_of_1_0.patch must say in its first lines
                 that it is a deliberate test bug
           error revert_feed_spacing: a fault with a command needs says: ...
   SIGNOFF FAIL mxu (not signed off): 27 passed; failed: gatesim, clocks, faults

Every other check passed: setup +2.5 ps at SS and hold +4.1 ps at FF, IR drop 1.49%, DRC, LVS,
equivalence, crossings, coverage (lines 98.2%, branches 95.4%), mutants (28 of 30 and 20 of 20) and
the bench with the workload at 96.74%.

Gate simulation
---------------

The gate simulation runs each bench run from random register values with several seeds, and the
seed also drives the bench's random latencies. ``reset_host`` hung with seed 2 on both netlists.
The RTL bench reproduced it with seed 2 and 5 (random start values, assertions off), and taking out
each mend in turn showed the store AGU's change as the cause. A trace of the pre-check lookups gave
the sequence: a tile's pre-check faulted and its context was cancelled, which killed its lookups
still out, but the pre-check ran on for one more cycle and took a lookup after the cancel. That
lookup was live, and its answer, after the next tile had started in that bank, counted against the
new tile's open lookups. The count wrapped to 15 and the tile never stored. A lookup is now live only
while its context is active. ``reset_host`` then passed with seeds 1 to 8, and every locked run passed
with seeds 1, 2, 3 and 5. The directed test ``check_reuse`` did not reach this cycle, so the gate
simulation's seeds are what caught it.

Port skew
---------

Flow-17 placed the block without the AXI register band. Its port registers spread from 300.1 to
358.3 ps at SS on the AXI side and 301.7 to 315.1 ps on the descriptor and walker sides, around a
mean of 324.5 ps (``make port-clocks`` on this run's extraction). The next layout places the AXI
registers in the band again, which put every port group within 15.5 ps of the mean on the flow's own
extraction (try6).

Faults
------

The seven faults that take a mend out again, and the fault with the status path of release 1.0, were
rejected before they ran: a planted patch must say in its first line that it is a deliberate test
bug, and a fault that runs a command must name the text that the command prints when it catches the
fault. Both are added. Before this run each of the seven had been run by hand and was caught by its
directed test (``runs/flow-17-mended-layout.rst``).
