Later clock for macros that capture failing paths
=================================================

Sign-off run ``final-03`` missed setup at SS by 10.2 ps on six ends, all from the activation
buffer's staging head into the write data of ``u_abuf.g_mem[0]``. That macro's clock arrived at
234.8 ps at SS against about 280 ps at its three neighbours: the macro branch is tuned at the
fast corner, and the tap that it picked is early at the slow one. Its inputs had 84.8 ps of hold
slack and its outputs 149.5 ps of setup slack.

The ECO stage now gives each macro that captures a failing path one more clock buffer
(``BUFx4``), if its inputs keep 40 ps of hold slack and its outputs 40 ps of setup slack. In run
``eco-02`` (frozen RTL of commit 10777b0, flow of this commit) it took three macros:
``u_abuf.g_mem[0]``, ``u_abuf.g_mem[3]`` and ``u_acc.g_mem[3]``.

A trial of an RTL change that staged the activation lanes by macro (run ``flow-11``) removed the
lane select from the path, but the new netlist placed differently and sign-off's slack check read
-19.9 ps on 428 ends at SS, with hold at +0.9 ps. The change was taken back, and the frozen RTL
stands.

=========================  ==========  ==========
sign-off slack, func       final-03    eco-02
=========================  ==========  ==========
setup WNS at SS (ps)       -10.2       -7.9
failing ends at SS         6           5
setup TNS at SS (ps)       -30         -19
hold WNS (ps)              +7.7        +7.7
=========================  ==========  ==========

The ends that still miss are two TLB walk-state registers into the request slots' data
(-7.9 and -7.0 ps, -0.9 ps) and two PE partial sums (-2.8 and -0.5 ps). Only the slack, power
and IR checks of sign-off were run on this layout (runs ``slack-c`` and ``ir-c``); the whole
sign-off has not run on it.
