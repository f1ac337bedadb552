Sign-off run 1g6-03 of the 1.6 GHz grade
========================================

``make signoff-1g6 SIGNOFF_CORES=8 THREADS=8`` (without ``--record``) ran on commit 4ef9247 in the
working checkout, on flow run ``1g6-f15`` as ``1g6-02`` did, from 10:25 to about 11:20. It ended
**SIGNOFF PASS**: 31 checks passed, record among them (25 of 25 items against the figures that
``1g6-02`` wrote to ``runs/signoff.csv``), and frozen, antenna and levels had nothing to judge. Every
figure equals ``1g6-02``'s: setup +0.598 ps at SS (``m_axi_awready`` into the AW slot's
``port_slot``), hold +2.821 ps at FF, power 198.79 mW, cell area 20,289 um2, 91,080 synthesized cells,
throughput 96.73%, faults 28 of 28, mutants 29 of 30 and 19 of 20.

Excerpt of the report::

    PASS  slack        48 of 48 items passed
    PASS  clocks       22 of 22 items passed
    PASS  faults       28 of 28 items passed
    PASS  record       25 of 25 items passed
    SIGNOFF PASS mxu_1g6: 31 passed; not applicable: frozen, antenna, levels

The commits between 4ef9247 and this record change the pending list's project-own rows, the
specification text, the TAP check and documents; none is an input of the grade's layout or of a
sign-off check, other than ``signoff/pending``, whose new row sign-off does not read.
