Routing: the register-file macros' open M4 strips
=================================================

Of the 1,228 violations left by detailed routing, 1,055 were on M4, every one of them within
0.5 um of a side of the eight accumulator macros (fakeregfile_128x64)::

    violation type: Corner Spacing
        srcs: net:_024028_ net:VDD
        bbox = (70.2400, 123.4800) - (70.2610, 123.5040) on Layer M4

    287 Metal Spacing, 241 end-of-line spacing and 174 end-of-line keep-out on M4 beside VDD or VSS

Cause
-----

The register file's M4 obstruction covers x = 0.1 to 8.26 um of its 8.36 um width, while its
M4 supply stripes run from 0.048 to 8.312 um. The router uses the open 0.1 um strip beside the
pins to reach them, and its wires there break the spacing to the ends of the stripes. The SRAM
macros (fakeram_256x64, fakeram7_128x64) have an obstruction over their full width and showed
few violations.

Attempt
-------

An M4 routing blockage was put over each strip that a macro's obstruction leaves open, from the
outer edge of its pins to the obstruction, found from each master's obstructions and pins so
that the LEF stayed as the kit ships it. The router counts a blockage as fixed metal with its
own spacing, so the wires on the pins broke that instead, and the count rose::

    1623 Fixed Spacing M4, 749 Short M6, 635 Metal Spacing M5, 598 Short M5
    [INFO DRT-9983] At work: pass 11 of this start (iteration 6), 4092 violations before it

The run was stopped and the blockages were taken out again. The register file's pins sit 0.144 um
apart, with supply stripes one track from some of them, so a wire that reaches a pin along M4
ends too close to a stripe end. The fix belongs in the macro's abstract (an obstruction over its
full width, as the SRAMs have) or in the pin access, and neither is done yet.

The filler list in ``flow/settings.tcl`` now has the 1 and 0.5 site fillers of all three
threshold voltages, because the filler placer wants one for each implant.
