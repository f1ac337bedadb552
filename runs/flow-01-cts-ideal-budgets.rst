Clock tree: ideal port budgets kept after the tree
==================================================

The first clock tree stage built the engine tree with the SRAM clock pins taken off the net, hung
the macros on their early branch, read the constraints again with the tree built, and repaired
setup and hold at the slow and fast corners.

The repair put chains of up to fourteen hold buffers on the descriptor and AXI inputs, which then
missed setup by about 200 ps::

    hold23090/Y (BUFx2_ASAP7_75t_R) ... hold23096/Y (BUFx2_ASAP7_75t_R)
    u_seq.g_queue[1].queue_desc_q[80]$_DFF_P_/D   -204.29 (VIOLATED)

Cause
-----

Reading the constraints a second time added the budgets that name a reference pin beside the
ideal ones from the first reading, instead of replacing them. An input with a minimum delay of 0
against the ideal clock arrives some 200 ps before the registers' clock at the fast corner, so
hold repair padded every such input. A fresh session that read the constraints once, after the
tree, showed the same input path meeting hold by 161 ps where the stage saw -29 ps.

Fix
---

``flow/cts.tcl`` removes the input and output delays of ``clk`` and ``hclk`` before it reads the
constraints again.

=====================  =========  =========
figure                 before     after
=====================  =========  =========
setup WNS, SS (ps)     -214.7     -177.9
setup TNS, SS (ps)     -2661018   -91371
hold WNS, SS (ps)      -291.0     +8.7
hold WNS, FF (ps)      -182.1     +1.5
instances              103829     102199
=====================  =========  =========

The setup that remained is the subject of the next record.
