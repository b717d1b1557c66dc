First synthesis count
=====================

The whole design was synthesized in one netlist at the slow corner
(``make synth-flat``), with the complete RTL of both levels, once for each
of three values of ``CONTEXTS``. The netlist keeps every register by name,
and the count includes buffers and ties.

==========  ========  =========  ===========
CONTEXTS    cells     registers  cell area
==========  ========  =========  ===========
2           42,384    10,929     0.83 mm2
10          95,357    23,473     1.84 mm2
12          108,686   26,608     2.10 mm2
==========  ========  =========  ===========

The levels synthesized apart at 12 give 25,410 cells for ``fde_link`` and
6,268 for the top's own logic (4 x 25,410 + 6,268 = 107,908).

Decision
--------

We set ``CONTEXTS`` to 12, the accepted value nearest 136,000 cells. The
block stays about 27,000 cells under the requirements' estimate, and the
specification's estimates (28,000 per partition, 24,000 for the top, 88,000
at 2) are corrected to the measured figures. Nothing was added to the
design to close the gap. The partition outline and the top's outline are
re-derived from these areas in the next floorplan run.

Not checked
-----------

These counts come before scan insertion, the clock trees and timing
repair, which the layout runs add.
