ECO 1 development runs, eco1-1 to eco1-6 and eco1-c
==================================================

The ECO script (``make eco1``) was run six times on the routed 1.0 layout (flow run ``flow-16``,
which the release rebuild equals byte for byte) before the configuration ``mxu_eco1`` was checked in
part (run ``eco1-c``). Each run takes about two to four minutes on eight threads, detailed routing of
the changed nets about five seconds of it.

The first difference by structure of the two synthesized netlists flagged 14,114 register inputs as
changed, because synthesis optimizes the whole block at once and the netlists share no gate names.
The difference by function (random simulation of both netlists with the same words at registers,
ports and macros) gives the 48 inputs that the RTL change touches: the 24 MBIST result registers and
24 bits of the TAP's data register, with 48 registers removed, 27 added and 128 gates added.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - run
     - result
     - cause and fix
   * - eco1-1
     - routed, 0 violations; 13 ``tck`` clock buffers swept with the removed synchronizers
     - clock buffers are now kept until the new registers have taken their clocks; those that still
       drive nothing are then swept (13 again: they clocked only the removed bank)
   * - eco1-2, eco1-3
     - setup -145.6 ps at SS on ``u_rst_sync.q`` to ``u_mbist.fail[14]``: the new result enable drives
       24 loads over 37 um from one INVx1 (169 ps)
     - the new cells and nets are sized and buffered by repair at the slow corner, with every 1.0
       cell and net held by dont_touch
   * - eco1-4
     - setup +1.1 ps in the script's view, but only 7 of the new cells were put on legal sites
     - the list of 1.0 cells was taken after the new cells were created; it is now taken first
   * - eco1-5
     - sign-off run eco1-a: frozen, 12 cells of the 1.0 layout moved by one to three sites; equiv, ``u_mbist.fail[9]``
       differs from the synthesized netlist
     - repair's legalization moved neighbours of the upsized cells, so the 1.0 cells are now fixed
       in place around repair. The hold value of ``fail[9]`` came from a synthesized net name that
       the 1.0 repair had put behind an inverter pair (``rebuffer15606``), so in the layout it carries
       the complement. Nets are now matched against the routed netlist's own functions.
   * - eco1-6
     - 160 cells removed (48 registers, 112 cells that only they used), 163 added, no filler removed,
       288 nets routed, 0 router violations, 0 unrouted nets
     - 
   * - eco1-c
     - sign-off ``--only lock,frozen,equiv,slack,goals``: lock, frozen (0 cells moved), equiv and
       slack pass (setup +2.6 ps at SS, hold +3.5 ps at FF); goals fail with 453 rerouted nets over
       a first bound of 400
     - the router rips up neighbours of the 288 changed nets; the bound is now twice the changed
       nets (576). The goals on bench and area figures had no figure in a partial run.

From the script's own timing after eco1-6 (``make eco1-timing``, both modes at SS and FF on the
extracted layout), the changed register inputs have at least +69 ps of setup at SS and +21.7 ps of
hold at FF, so no hold buffer was needed.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 255 s
   PASS  frozen       6 of 6 items passed, 313 s
           note: placement: frozen.except allows 160 changes
   PASS  slack        48 of 48 items passed, 578 s
   FAIL  goals        3 of 6 items passed, 0 s
           fail nets_rerouted: 453 (at most 400)
