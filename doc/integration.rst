Sastamala-MXU integration notes
===============================

The block ``mxu`` is delivered as one hardened macro of 229.824 x 177.390 um with its origin at the lower-left corner of the die, and a core of 227.664 x 175.230 um inset by 1.08 um. ``make handoff`` builds its views from the routed database into ``build/flow/mxu/handoff/``. The figures in these notes come from flow run flow-20, the project's own target checks on that layout, and sign-off run final-11 on it (commit 0d84838), unless a run is named. The open items are listed under Known limitations.

Flow run flow-20 is built from the RTL of release 1.1 (ECO 1's MBIST status change included, see MBIST below) with the mends that followed it, the staging mend of the load path among them. It keeps the outline, the pins' edges and layers, the macros' places and the power grid of releases 1.0 and 1.1. Its cells and pins were placed and its clock tree built again, so pin positions, clock arrivals and power differ from those of the 1.1 views. ``make handoff`` builds its views, and its LEF and Liberty are committed in ``views/``. Release 1.1's views stay in ``views/eco1/`` and those of the 1.6 GHz grade in ``views/1g6/``.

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

Pins
----

Every signal pin sits on an edge of the die, on M4 on the west edge and on M5 on the north and south edges. The east edge has no pins. The positions below are the span that each group takes along its edge in the abstract of flow run flow-20, which gives each pin.

.. list-table::
   :header-rows: 1
   :widths: 8 24 7 7 20 17 17

   * - edge
     - pins
     - count
     - layer
     - span (um)
     - budget in ``func``
     - budget in ``shift``
   * - north
     - AXI4 master (``m_axi_*``)
     - 674
     - M5
     - x 2.0 to 207.9
     - 65% of the ``clk`` period
     - 40% of 10 ns
   * - west
     - descriptor (``desc_*``)
     - 258
     - M4
     - y 2.0 to 175.3
     - 45% of the ``clk`` period
     - 40% of 10 ns
   * - west
     - page walker (``ptw_*``)
     - 112
     - M4
     - y 3.0 to 42.0
     - 50% of the ``clk`` period
     - 40% of 10 ns
   * - south
     - AHB-Lite (``ahb_*``), ``irq``, ``hresetn``
     - 88
     - M5
     - x 64.5 to 78.4, and ``ahb_htrans[0]`` at x 2.0
     - 40% of the ``hclk`` period
     - 40% of 10 ns
   * - south
     - TAP (``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``)
     - 5
     - M5
     - x 113.5 to 115.6
     - 40% of the ``tck`` period
     - 40% of the ``tck`` period
   * - south
     - ``scan_in``, ``scan_out``
     - 34
     - M5
     - inputs x 2.1 to 224.8, outputs x 117.6 to 121.7
     - 40% of the ``clk`` or ``hclk`` period
     - 40% of 10 ns
   * - south
     - ``scan_en``, ``test_mode``
     - 2
     - M5
     - x 85.4 to 85.5
     - held at 0
     - held at 1
   * - south
     - ``clk``, ``hclk``, ``rst_n``
     - 3
     - M5
     - x 92.7, 81.9 and 85.2
     - ``rst_n`` within one ``clk`` period
     - ``rst_n`` within 10 ns

A budget is the share of the period that lies outside the block, for inputs and outputs alike. At 1.5 GHz the AXI4 port leaves 233 ps inside the block and takes 433 ps outside it. Budgets have a minimum of zero, so hold is met inside the block with no help from the top. The constraints assume that a ``BUFx4_ASAP7_75t_R`` drives each input and that each output carries 10 fF. The budgets of ``clk`` and ``hclk`` ports count from the mean clock arrival at the block's port registers, and those of the TAP from the ``tck`` pin. ``rst_n`` and ``trst_n`` have no budget and are bounded instead (specification, Timing exceptions). ``ahb_htrans[0]`` is not connected inside the block, because the slave serves SEQ and NONSEQ alike, and the pin placer left it at the corner. ``m_axi_wready`` is placed at x 169.0 in the middle of the ``m_axi_wdata`` pins, because it drives eight copies of the write slots' select register that lie along them. ``m_axi_wdata[164]`` stands apart at x 107.7, west of the other data pins (x 118.2 to 207.9).

Speed grade 1.6 GHz. The grade ``mxu_1g6`` keeps these pins, edges, layers and shares, so its budgets scale with the 625 ps period of ``clk``. The neighbouring tile is held to the outside figures below in picoseconds. The NoC stop runs on the engine clock and is closed at 1.6 GHz in the same SoC, so the AXI4 port keeps the 65% outside share rather than the 433 ps of 1.5 GHz.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - port group, ``func``
     - clock period
     - outside the block
     - inside the block
   * - AXI4 master (``m_axi_*``), 65%
     - 625 ps
     - 406 ps
     - 219 ps
   * - descriptor (``desc_*``), 45%
     - 625 ps
     - 281 ps
     - 344 ps
   * - page walker (``ptw_*``), 50%
     - 625 ps
     - 313 ps
     - 313 ps
   * - ``clk`` scan ports, ``scan_en``, ``test_mode``, 40%
     - 625 ps
     - 250 ps
     - 375 ps
   * - AHB-Lite (``ahb_*``), ``irq``, ``hclk`` scan ports, 40%
     - 2.5 ns
     - 1,000 ps
     - 1,500 ps
   * - TAP, 40% against the ``tck`` pin
     - 20 ns
     - 8,000 ps
     - 12,000 ps
   * - every port in ``shift``, 40%
     - 10 ns
     - 4,000 ps
     - 6,000 ps
   * - ``rst_n``
     - 625 ps
     - within one period
     -

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 50

   * - clock
     - period in ``func``
     - period in ``shift``
     - clock arrival that the port budgets count from, at SS, TT and FF
   * - ``clk``
     - 666 ps (1.5 GHz)
     - 10 ns
     - 344, 253 and 202 ps
   * - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 162, 119 and 95 ps
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns
     - 0, the ``tck`` pin

The three clocks are asynchronous to each other, every crossing inside the block passes through synchronizers or handshakes, and the top needs no balancing between them. Within one clock the budgets count from the arrival listed above, so the top must balance the registers on its side of an interface against it. For ``clk`` and ``hclk`` it is the latency, midway between early and late, of the register nearest the mean latency of all the clock's registers (macros and clock gates left out), which is the block's insertion delay from its clock pin; each corner picks its own reference register, as sign-off times one corner at a time. The registers behind each port group lie around that arrival as follows (``runs/port-clocks.tsv``, written by ``make port-clocks`` on flow run flow-20 with the extraction of sign-off run final-11; minimum, mean and maximum at SS):

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 34

   * - ports
     - clock
     - registers
     - latency at SS, ps
   * - AXI4 (``m_axi_*``)
     - ``clk``
     - 960
     - 338.0, 353.2, 364.6
   * - descriptor (``desc_*``)
     - ``clk``
     - 388
     - 336.1, 337.9, 342.4
   * - walker (``ptw_*``)
     - ``clk``
     - 157
     - 335.1, 345.1, 354.0
   * - AHB (``ahb_*``, ``irq``)
     - ``hclk``
     - 267
     - 159.4, 162.2, 163.4
   * - TAP inputs (``tms``, ``tdi``)
     - ``tck`` rising
     - 9
     - 143.3, 146.5, 147.7
   * - TAP output (``tdo``)
     - ``tck`` falling
     - 1
     - 150.6

All 26,198 ``clk`` registers of the table, the macros' clock pins among them, lie between 201.4 and 368.4 ps at SS around the mean of 344.1 ps. The early end are the macros, which the clock tree stage clocks ahead of the registers on purpose, and three array registers that the ECO stage clocks one stage earlier. The TAP's budgets count from the ``tck`` pin, so the top sees its port registers about 147 ps (SS), 110 ps (TT) and 89 ps (FF) after its own ``tck`` edge, and the ``tdo`` register changes on the falling edge of ``tck``. In release 1.1 the ECO hangs its new ``tck`` registers on the nearest leaves of the ``tck`` tree, and the TAP's port registers lie at 160.6, 166.3 and 174.1 ps at SS (minimum, mean and maximum), 120.4 ps at TT and 94.8 ps at FF on the mean, with ``tdo`` at 163.4 ps at SS (``runs/port-clocks-eco1.tsv``, release run release-11). The constraints carry 20 ps of setup and 8 ps of hold uncertainty on every clock.

Resets
------

Each of ``rst_n``, ``hresetn`` and ``trst_n`` may be asserted alone, and no port accepts a transfer while the logic behind it is in reset. The Sastamala-MXU interface (Reset behaviour at the ports) gives the full effect of each.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - reset
     - assertion and release
     - at the ports while asserted
     - after release
   * - ``rst_n``
     - asserted asynchronously, released through a two-stage synchronizer on ``clk``
     - ``desc_ready``, ``ptw_req_valid``, ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready`` are low from the cycle in which it asserts. Walker and AXI responses are dropped. The registers stay accessible
     - ``desc_ready`` rises in the second ``clk`` cycle after the synchronizer releases
   * - ``hresetn``
     - released synchronously to ``hclk``, as AMBA requires
     - the AHB-Lite slave answers no transfer and ``irq`` is low. The engine goes on
     - a transfer in the first ``hclk`` cycle is taken
   * - ``trst_n``
     - asynchronous, also with ``tck`` stopped
     - the TAP is in Test-Logic-Reset, ``tdo`` is 0 and an MBIST run stops
     - the instruction is IDCODE and the first ``tck`` edge is taken

``rst_n`` reaches the seven valid and ready outputs through the synchronizer's clear, a path that the constraints bound to one ``clk`` period. It should be asserted together with the reset of the neighbouring NoC stop, because transactions that the stop has accepted are lost with the engine's state. The page walker is not reset with the engine and may answer walks from before ``rst_n``, so it must echo each request's VPN, and the system must complete a change of a page-table entry only after the walker has answered every walk that read the old entry (interface, Walker protocol). ``trst_n`` may only rise while ``tms`` is high. At power-up ``hresetn`` should stay low for at least three ``hclk`` cycles while ``rst_n`` is low, so that the registers that follow the engine's reset start from known values. A host must discard slot commands prepared before an ``hresetn``, because ``EPOCH`` restarts at 0.

Test
----

Scan
~~~~

Scan uses mux-D flops in 17 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz on ``clk`` and ``hclk`` with ``scan_en`` and ``test_mode`` high. Each flop feeds the next scan input from its inverted output, so a chain of odd length inverts from end to end. The chain order is the one in the handed-off netlist, and every chain shifted correctly in a simulation of the routed netlist of flow run flow-20 (own target checks). The TAP and the synchronizers' flops are not scanned.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 30

   * - chains
     - clock
     - flops
     - from end to end
   * - 0, 4, 8 and 12
     - ``clk``
     - 1,634
     - not inverting
   * - 1 to 3, 5 to 7, 9 to 11 and 13 to 15
     - ``clk``
     - 1,635
     - inverting
   * - 16
     - ``hclk``
     - 306
     - not inverting

The ``shift`` constraints run ``clk`` and ``hclk`` at 10 ns and ``tck`` at 20 ns, hold ``scan_en`` and ``test_mode`` at 1, and give every engine and fabric port 40% of the 10 ns period outside the block. The capture cycle has no constraints of its own (specification, Timing exceptions). In functional operation ``scan_en`` and ``test_mode`` must be tied low, because the functional constraints hold them there. In test mode ``rst_n`` drives the engine's resets directly and has no hold check, so it must be held steady while the clocks run.

TAP
~~~

The TAP follows IEEE 1149.1 for its controller, its 4-bit instruction register (which captures 0101), BYPASS and IDCODE. The block has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD select BYPASS. ``tdo`` changes on the falling edge of ``tck`` and is driven to 0 outside Shift-IR and Shift-DR, with no output enable.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - instruction
     - opcode
     - data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1A5C_0001. Selected after Test-Logic-Reset
   * - MBIST_CTRL
     - 1000
     - 1 bit. A 1 at Update-DR starts an MBIST run
   * - MBIST_STATUS
     - 1001
     - 24 bits: ``done`` in bit 0, ``pass`` in bit 1, and one fail bit a macro in bits 23:2 (TLB ways 0 to 3, activation macros 0 to 3, weight macros 0 and 1, accumulator macros 0 to 7, save macros 0 to 3)
   * - BYPASS
     - every other opcode, 0000 (EXTEST), 0010 (SAMPLE/PRELOAD) and 1111 among them
     - 1 bit

MBIST
~~~~~

MBIST tests all 22 macros in parallel with March C- at speed on ``clk``. It overwrites the buffers, accumulators and save slots, so the host starts it only with ``STATUS.busy`` clear and both save slots empty. A run goes as follows:

1. Load MBIST_CTRL, shift a 1 into its data register and pass Update-DR. The request rises on the falling ``tck`` edge in Update-DR.
2. Keep the TAP out of Test-Logic-Reset, for example in Run-Test/Idle, because the controller's entry into Test-Logic-Reset or ``trst_n`` stops the run. ``desc_ready`` is low and no tile is admitted from a few ``clk`` cycles after Update-DR until the run ends.
3. Load MBIST_STATUS and read its 24 bits until ``done`` is 1. From release 1.1 that word is the result: ``pass`` is 1 when no macro failed, and each fail bit names its macro. The TAP's status register loads ``done``, ``pass`` and the fail bits in one edge (see the interface description, TAP section). With release 1.0 the bits cross into ``tck`` through a synchronizer each, so a capture in the ``tck`` cycle where they arrive can show ``done`` without the rest, and the host reads the word once more and takes the second read.

When the run ends, every TLB entry is invalidated and every walk in flight is marked stale.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - macro
     - instances
     - ``clk`` cycles per run, start to ``done`` (from the controller's sequence)
   * - fakeram7_128x64
     - 4 (TLB ways)
     - 5,127
   * - fakeram_256x64
     - 10 (activations, weights, save)
     - 5,127
   * - fakeregfile_128x64
     - 8 (accumulators)
     - 5,127

One sequencer sweeps a 256-word address space twice, one operation a cycle, and the 128-word macros idle through the upper half of each sweep, so every macro type finishes in the same run. The count is 2 x 10 x 256 = 5,120 operation cycles and seven more for the start, the clear of the fail bits, the gap between the two data backgrounds, three cycles that drain the last compares and the finish. A run takes 3.42 us at 1.5 GHz, about 171 ``tck`` periods at 50 MHz. The request crosses into ``clk`` through a two-stage synchronizer and the status back into ``tck`` through another, so ``done`` reads 1 about 175 ``tck`` cycles after Update-DR. On the routed netlist of flow run flow-20, a testbench that drives the block's ports alone passes all 42 of its TAP and MBIST checks without delays and with the layout's delays at SS and at FF. Each MBIST run reads 0x000003 (``done`` and ``pass``) at the seventh status read, 4.3 us after the start, and the only timing check violations are at the first stages of synchronizers and their reset release (own target checks on flow run flow-20).

Power
-----

Grid and bumps
~~~~~~~~~~~~~~

The block has one supply, VDD and VSS. Its supply pins are the M9 straps, 2.0 um wide on a pitch of 7.143 um (a seventh of the bump pitch) for each net, which run over the whole height of the die. Below them lie an M8 mesh of the same size, M5 to M7 straps doubled over the array region, and rails on M1 and M2 (specification, Power grid). The block expects its bumps on a 50 um pitch, VSS offset by half a pitch in x and y, at the positions below in the block's coordinates. A strap of each net is centred under every bump of that net, and each 16 um pad covers three straps of its own net, two where it overhangs the die's edge. The sign-off drop analysis feeds each net at points every 4 um along those straps under each pad, 252 points for each net.

.. list-table::
   :header-rows: 1
   :widths: 14 38 38 10

   * - net
     - x of the bump centres (um)
     - y of the bump centres (um)
     - bumps
   * - VDD
     - 2.412, 52.412, 102.412, 152.412, 202.412
     - 1.195, 51.195, 101.195, 151.195
     - 20
   * - VSS
     - 27.412, 77.412, 127.412, 177.412, 227.412
     - 26.195, 76.195, 126.195, 176.195
     - 20

Power figures
~~~~~~~~~~~~~

The figures below come from simulations of the routed netlist of flow run flow-20 with its extracted parasitics at the typical corner (own target checks after sign-off run final-11). The ratios are the standard cells' power against the standard cells' power at full load, as the specification's targets state. The SRAMs count 3.0 mW when accessed every cycle and 0.2 mW when disabled, and in between by their mean access rate in the window, because their Liberty views give about the same power whatever the access.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 14 20 20

   * - run
     - window (ns)
     - ``clk`` cycles
     - standard cells
     - 22 SRAMs by access rate
     - ratio and limit
   * - full load (``workload``)
     - 33.6 to 11,313.0
     - 16,936
     - 56.59 mW
     - 21.20 mW (27.3%)
     -
   * - idle (``idle``)
     - 33.0 to 2,031.0
     - 3,000
     - 5.72 mW
     - 4.40 mW (0.0%)
     - 10.10%, at most 15%
   * - frozen on a fault (``frozen``)
     - 640.4 to 728.3
     - 131
     - 21.70 mW
     - 31.46 mW (43.9%)
     - 38.34%, at most 45%

The frozen window covers the save and the next tile's loads and lasts only 131 cycles, so its ratio rests on a short sample.

IR drop
~~~~~~~

``doc/ir_map_vdd.png`` and ``doc/ir_map_vss.png`` show the static drop of each rail in bins of 2 um, blue for none and red at the worst node, with the macros drawn in black. They are drawn by ``make ir-map`` from the voltage tables of sign-off run final-11 on flow run flow-20, and the figures below are that run's. The window is the 1,024-cycle step of the workload from 9,581.4 to 10,263.4 ns, the step with the hottest 50 um tile in the power profile of flow run flow-14 (``doc/ir_profile.png``), the same step that the earlier profile of flow run flow-10 gave.

In that window sign-off's power check counts 182.1 mW at the typical corner, 57.5 mW of standard cells and 124.6 mW of macros by their Liberty power. By the specification's count by access rate the macros draw 21.2 mW averaged over the whole workload, so the drop rests on several times the SRAM power that the specification counts. It is on the safe side, though it remains an estimate. Sign-off holds each rail to 2.4% at the workload's power, which is the specification's 3% at 1.25 times that power.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - rail
     - worst drop at 0.7 V
     - where
     - worst over the array region
   * - VDD
     - 12.75 mV, 1.82%
     - (183.8, 140.7) um, at a clock buffer beside the top of the east macro column
     - 4.08 mV, 0.58%
   * - VSS
     - 8.98 mV, 1.28%
     - (46.0, 145.3) um, at a macro clock buffer in the channel east of the west macro column
     - 4.35 mV, 0.62%

The drops of the block and of its parent levels add, and the 3% limit holds for their sum. At 1.25 times the workload's power the block's own grid takes 1.82% x 1.25 = 2.28% on VDD and 1.28% x 1.25 = 1.60% on VSS, so the bumps, the package and any grid above M9 may drop at most 0.72% on VDD and 1.40% on VSS at that power.

Macro views
-----------

The ASAP7 SRAM macros have typical views only. Their Liberty is used at every corner with twice the cells' derate (0.90 early, 1.10 late and on checks), so every timing figure on a path through a macro, and every power and IR figure that includes the macros, is an estimate. Their Liberty power is about the same whether a macro is accessed or not, which is why the power ratios count the standard cells alone and the SRAMs by access rate. The GDS holds the macros as empty cells, so DRC and LVS covered only what surrounds them. The SoC must replace them with its own memory views and check timing, power and IR drop again with those.

Known limitations
-----------------

- The routed netlist is proved equal to the RTL in two steps, the synthesized netlist against the RTL and the routed netlist against the synthesized one register by register, both with ``scan_en`` and ``test_mode`` held at 0 and without checks for glitches on clocks and resets. A direct proof of the routed netlist against the RTL stayed undecided.
- The timing views leave out the block's exceptions that use ``-through`` or ``-to``, which are the bounds between clocks, so they can be tighter than the block's own sign-off.
- Timing through the macros, power and IR drop rest on typical-only SRAM views and are estimates (Macro views).
- The ``hclk`` scan chain holds 306 flops against 1,634 or 1,635 in each ``clk`` chain, because no chain changes clock. The ``clk`` chains set the shift time.
- No sign-off mode times the capture cycle or the change of ``scan_en`` between shift and capture. The layout flow times ``scan_en`` at 40% of the engine period, far tighter than a 100 MHz test needs.
- MBIST overwrites a tile that is already running, so the host starts it only with the engine idle and both slots empty.
- The layout flow reads the five reset-gated AXI valid and ready outputs 3.3 to 5.6 ps worse than sign-off, and the other 102 of the 120 ends compared within 2 ps (``runs/timing-correlation.tsv``, flow run flow-20 against sign-off run final-11). Sign-off's figures are the ones to use.
