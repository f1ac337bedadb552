TAP and MBIST on the routed netlist
===================================

The TAP and MBIST were simulated on the netlist of flow run ``mxu-r2``, written from its
``6_final.odb`` by ``checks/write_netlist.tcl``, with the testbench models of the macros. The
testbench ``tests/tap_netlist_tb.sv`` drives the block's ports alone, with ``clk`` at 0.666 ns,
``hclk`` at 2.5 ns and ``tck`` at 20 ns, every other input idle and ``scan_en`` and ``test_mode``
low. It runs once without delays and once with the delays of each corner, 69.2 us of simulated
time each.

::

   make -o build/flow/mxu-r2/6_final.odb check-tap-netlist check-tap-netlist-bad \
     FLOW_DIR=build/flow/mxu-r2 CHECK_DB=build/flow/mxu-r2/6_final.odb \
     CHECK_SPEF=build/flow/mxu-r2/5_eco.spef CHECK_DIR=build/tap/mxu-r2 THREADS=2 CHECK_THREADS=2

Delays from the layout
----------------------

``tests/tap_sdf.tcl`` writes an SDF file from ``6_final.odb`` and the extracted parasitics
``5_eco.spef`` with one corner's cell libraries (SS or FF, all three Vt flavours, the macros' only
view), the functional constraints and propagated clocks. Arcs that timing leaves out (set, reset,
constant inputs) get their delays too. The simulator takes the SS file's maximum values and the
FF file's minimum values, with the timing paths and checks of the cell models in force.

Every one of the 111,054 instances in the SDF file was found in the netlist, and every cell delay
and all 1,126,146 timing checks were annotated. The 22 macros are timed at their pins from their
Liberty (clock to read data 218 ps). Of 316,525 wire delays, 316,026 were applied, and the
simulator named none of the other 499 as unresolved. The timing checks only report, so a violation
leaves no unknown behind, and the check fails on any violation that is not at the first stage of a
synchronizer (``*_sync.meta``), whose data comes from another clock.

Checks
------

Each line of the testbench ends in PASS or FAIL, and a run passes with all 42 lines passing and an
exit status of 0. The instructions and their registers are those of the integration notes (Test,
TAP).

=====================  ========================================================================
check                  what is asserted
=====================  ========================================================================
``tap_reset_trst``     ``tdo`` 0 under ``trst_n`` at power-up with ``tms`` low, with ``tck``
                       stopped in Pause-DR, and within 2 ns of ``trst_n`` in Shift-DR of
                       IDCODE (where it was 1), then a 32-bit register reading 0x1A5C0001
``tap_reset_tms``      five ``tms`` highs from Shift-DR, Pause-DR, Shift-IR and Pause-IR with
                       BYPASS loaded, then IDCODE as above
``tap_register``       each of the 16 opcodes: the register length from a marker shifted
                       through after 40 zeros (IDCODE 32, MBIST_CTRL 1, MBIST_STATUS 24, the
                       13 others 1) and the captured value (IDCODE, 0, ``done`` 0, 0)
``tap_ir_capture``     every instruction scan (29) shifts out 0101
``tap_tdo_quiet``      ``tdo`` 0 at every rising ``tck`` edge outside Shift-IR and Shift-DR
                       (1,093 samples)
``tap_mbist``          MBIST_CTRL started a run, ``desc_ready`` low from two ``tck`` cycles
                       later until ``done``, status 0x000003 (``done``, ``pass``, no fail
                       bits), ``desc_ready`` high again; twice, the second time after the two
                       stopped runs
``tap_mbist_stop``     a run stopped by ``trst_n`` and one by Test-Logic-Reset through ``tms``,
                       each ten ``tck`` cycles in: ``done`` still 0 and ``desc_ready`` high
                       6 us later
``tap_engine``         ``desc_ready`` high after the resets, which the MBIST checks rely on
``tap_timing_checks``  no timing check violation outside the first stages of synchronizers
=====================  ========================================================================

Results
-------

===========  =============  =====  ===============================================  ======
run          delays         wall   figures                                          result
===========  =============  =====  ===============================================  ======
zero delay   none           6 s    42 of 42 checks, MBIST done at the 7th read      PASS
SS           SDF, maximum   94 s   42 of 42, 252 violations, all at synchronizers   PASS
FF           SDF, minimum   83 s   42 of 42, 126 violations, all at synchronizers   PASS
===========  =============  =====  ===============================================  ======

The whole target took 3 minutes 26 seconds on two threads, each SDF file 10 s of it. The
violations were setup and hold checks at ``u_csr.u_snapshot.u_request_sync.meta`` (``hclk`` into
``clk``) and at the MBIST start request's first stage ``u_mbist.u_request_sync.meta[0]``
(``tck`` into ``clk``). The run status read 0x000003 at the seventh read, 4,300 ns after the
start, at both corners and without delays.

Bad inputs
----------

``check-tap-netlist-bad`` passes only when each of its three runs fails as stated. It took
1 minute 50 seconds.

.. list-table::
   :header-rows: 1
   :widths: 34 52 14

   * - input
     - outcome
     - result
   * - ``tdo`` and ``desc_ready`` cut from their drivers (``tests/cases/cut_port.py``)
     - all 42 checks fail
     - FAIL
   * - wrong expectations (``tests/cases/tap_wrong_expectations.txt``) and read bit 5 of weight
       macro 1 stuck at 1 (``tests/cases/macro_stuck.py``)
     - 26 of 42 fail: the 16 register lines, the four ``tms`` resets, the three IDCODE reads after
       ``trst_n``, the IR capture, and both MBIST runs with status 0x000801 (the fail bit of
       weight macro 1 alone)
     - FAIL
   * - ``clk`` at 0.55 ns with the SS delays
     - 46,028 violations outside synchronizers, the first at the inputs of the TLB and activation
       macros, and both MBIST runs fail
     - FAIL

Gaps
----

The delay runs check only the paths that the TAP, MBIST and the idle engine exercise. With
``clk`` at 0.6 ns a run on the SS delays still passed with no violation outside the synchronizers, so these
runs do not stand in for static timing.

The simulator handles the negative setup and hold limits of the cell models with delayed copies of
their inputs. For the SS file it reported 26,462 of these as infeasible, and 151,632 check offsets
looser than their own limit, so some timing checks are weaker than the SDF
values. The layout tool wrote no delay for 30,583 arcs that start at an output pin (such as the
carry output into the sum of a full adder), because the cell models have no such path.

The three status fields cross into ``tck`` through separate synchronizer bits. A status capture
in the ``tck`` cycle in which ``done`` rises can see ``done`` with ``pass`` still 0, which a host
that stops reading at the first ``done`` would take as a failed run. No run showed it, and the
test cannot force it.

The interface specification has no table of the TAP instructions, so the test takes them from the
integration notes. Only flow run ``mxu-r2`` was simulated. The closing layout has not been run.

The same test ran on the routed netlist of flow run ``flow-16`` (``make check-tap-netlist
CHECK_DB=build/flow/mxu-f16/6_final.odb CHECK_SPEF=build/flow/mxu-f16/5_eco.spef``): 42 of 42
checks pass without delays and with the SS and FF SDF, and the only timing-check violations are
at the first stages of synchronizers.
