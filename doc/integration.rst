Integration notes
=================

The block ``mxu`` is delivered as one hardened macro. ``make handoff`` builds its views from the routed
database into ``build/flow/mxu/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - ``mxu.gds``
     - the layout, with the cells' GDS merged and the three SRAM kinds as empty cells, which the SoC's
       own memory views replace
   * - ``mxu.lef``
     - the abstract, with pins on their edges and obstructions over the block
   * - ``mxu.v``
     - the routed netlist, scan chains stitched
   * - ``mxu.spef``
     - parasitics extracted from the routed layout
   * - ``mxu_ss.lib``, ``mxu_tt.lib``, ``mxu_ff.lib``
     - timing views, each written in a session of its own corner from constraints without the input driving
       cells, so that the top adds its own drivers
   * - ``mxu_func.sdc``, ``mxu_shift.sdc``, ``mxu_common.sdc``
     - the block's constraints by mode

The timing views leave out the block's exceptions that use ``-through`` or ``-to``, so they can be tighter
than the block's own sign-off. The SRAM views are typical only, and paths through the macros carry a 10%
derate, so figures that rest on them are estimates.

Pins and clocks
---------------

AXI4 pins are on the north edge, descriptor and walker pins on the west edge, and AHB-Lite, TAP, interrupt
and scan pins on the south edge, all on the signal layers M1 to M7. The port budgets of the interface
description count from the mean clock arrival at the port registers. ``clk``, ``hclk`` and ``tck`` are
asynchronous to each other and need no balancing at the top.

Power
-----

The block has one supply, VDD and VSS. It expects VDD and VSS bumps on a 50 um pitch over it, VSS offset by
half a pitch in x and y, each feeding the M9 straps under its pad. The static drop limit of 3% at 1.25
times the sustained tile's power is shared between the levels, since their drops add. The block holds its
own share to 2.4% at the workload's power, and the top must hold the bump and package share within what is
left.

Resets
------

Each of ``rst_n``, ``hresetn`` and ``trst_n`` may be asserted alone. ``rst_n`` should be asserted together
with the reset of the neighbouring NoC stop, because transactions that the stop has accepted are lost with
the engine's state. ``trst_n`` may only rise while ``tms`` is high. At power-up ``hresetn`` should stay low
for at least three ``hclk`` cycles while ``rst_n`` is low, so that the registers that follow the engine's
reset start from known values.

Test
----

Scan uses mux-D flops in 17 chains from ``scan_in[i]`` to ``scan_out[i]``, chains 0 to 15 on ``clk`` and
chain 16 on ``hclk``, shifted at 100 MHz with ``scan_en`` and ``test_mode`` high. The TAP is not scanned.
MBIST is started and read through the TAP (instructions ``MBIST_CTRL`` and ``MBIST_STATUS``), and the host
starts it only with the engine idle and both save slots empty.
