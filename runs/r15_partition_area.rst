Partition rows and flat shift-mode hold
=======================================

Release 2.2 left two misses of our own checks for the next layout: the
partition's rows held its cells at 66.8% at placement, above the band of 57
to 65%, and flat timing over both levels read -0.034 ns of shift-mode hold
at the fast corner at ``u_link0/u_ul.u_buf.u_wptr_sync.meta[5]/D``. The
hop label logic of the next release will add an estimated 100 to 300 cells
to each partition, so we aimed at 64% or less with the RTL of 2.2. Every
idea was taken through placement and the floorplan check, most through the
clock tree, and the chosen ones through the partition's final database and
a build of both levels.

Where the placed area goes
--------------------------

On the r14 placement (625,983 um2 of cells on 937,542 um2 of rows):

=====================================  ======  =======
cells                                  count   um2
=====================================  ======  =======
scan flops (``sg13g2_sdfrbpq_1``)      6,391   406,016
logic from synthesis                   14,900  152,820
inverters                              4,160   23,105
buffers of placement and its repair    3,764   28,687
clock gates                            260     8,020
tie cells, one for each SRAM pin       510     3,701
port buffers                           407     3,611
=====================================  ======  =======

Scan takes 14.5 um2 from each flop (92,700 um2 in all). Timing-driven
placement drops all but 3 of the 1,017 buffers of synthesis and buffers
again. Most of that buffering is for the kit's fanout limit of 8: the
scan enable reaches 6,651 pins through 1,138 buffers and the core reset
5,865 pins through 1,088, and the netlist alone needs about 3,500 buffers
for that limit. Without the repair in global placement, the design repair
after it inserts 3,647 buffers instead, and the rows fill to 67.5%.

What was tried
--------------

Placement with ideal clocks; the clock tree's figure is setup after its
repair. Rows are those of the released box unless the idea changes them.

==========================================  =======  =======  ======  =========  =========
idea                                        cells    rows     rows    setup at   setup at
                                            um2      um2      used    placement  clock tree
==========================================  =======  =======  ======  =========  =========
r14, rebuilt                                625,983  937,542  66.8%   +0.010     +1.153
no repair inside global placement           632,471  937,542  67.5%   +0.640     +1.054
synthesis at high effort                    622,294  937,542  66.4%   +0.405     +1.241
synthesis at the highest effort             622,319  937,542  66.4%   +0.525     +1.068
high effort, slack given for area           622,317  937,542  66.4%   +0.480     +0.337
high effort, 0.3% area per 1% of period     622,252  937,542  66.4%   +0.279     +0.853
high effort, ports timed on a virtual tree  624,190  937,542  66.6%   -2.120     +0.805
area recovery after placement               623,355  937,542  66.5%   +0.458     +0.554
placement density 0.8                       625,043  937,542  66.7%   -0.495     +1.164
placement density 0.9                       622,639  937,542  66.4%   +0.926     +1.244
box 1,520.64 x 782.46 um (1.1898 mm2)       624,284  953,536  65.5%   +0.405     .
box 1,499.04 x 793.80 um (1.1899 mm2)       626,509  953,743  65.7%   -0.057     .
SRAM halo 10 um over the pins               625,523  948,327  66.0%   +0.710     .
SRAM halo 5 um over the pins                626,462  953,719  65.7%   +0.656     .
core on the die all round, halo 5, high     623,001  968,779  64.3%   +0.467     +0.921
core on the die but north, halo 5, high     622,755  963,109  64.7%   +0.723     +1.066
the same, repair kept under overflow 0.25   624,237  963,109  64.8%   +0.404     +0.965
released (below)                            623,822  962,831  64.8%   +0.677     +1.166
==========================================  =======  =======  ======  =========  =========

Synthesis with the goal ``area`` kept the same netlist (its area build
rated 0.0% worse, so the balanced one stood), and synthesis for 9 and
10 ns gave 1,011 and 1,313 um2 more, so neither was placed. Two more ideas
were measured without a row of their own. Sharing each tie cell
among up to 8 SRAM pins of one bank would save 442 ties (3,200 um2,
0.3 points), but the design repair gives every pin its own tie again
(RSZ-9912), and under ``dont_touch`` it keeps them only with a warning that
the ties hold too many pins (RSZ-9918), so we left the ties alone. Letting
synthesis drop equal registers saves only 8 of them and breaks the pairing
by name that sign-off needs.

With the core on the die all round, the partition routed with four router
violations: the SerDes pins on Metal4 at the north edge shorted to the
strap vias of the edge row (``serdes_rx_data[4]`` and three more against
VDD). The larger boxes routed without a violation with halos of 10 and
5 um (setup after the ECO +1.089 and +0.892 ns), but they do not fit the
top, as below.

Changes
-------

* ``5dc8be1``: synthesis at high effort, 0.6% less cell area (496,546
  against 499,491 um2 from synthesis, the same 6,391 registers); the
  equivalence proof with the RTL passes.
* ``1ec1eb2`` and ``22e79c1``: the partition's core reaches the die on the
  west, south and east sides, one row stays free under the north side, and
  the SRAM halo over the pin edge is 5 um. The one row beside the SRAMs on
  the south edge is taken out and the TopMetal1 straps are drawn to the
  die's edges, because its rail, vias and straps otherwise reached 0.63 um
  out of the die, and the abstract's blockages with them. The box stays
  1,500 x 782.46 um, so the top is untouched. The item
  ``floorplan-fde_link-utilization`` leaves ``signoff/pending``.

The partition then routes with no router violation, and its rows hold
64.8%. The cost is setup: the flow's figure after the ECO is +0.761 ns
at the slow corner against +1.219 ns on r14's routed database, and the worst path is now a
core-side output (``ul_rd_addr[1]``, +0.70 ns in one build), whose
register the denser placement put further from its pin.

A larger box
------------

The specification allows 1.19 mm2, 16,000 um2 more than the released box,
but every added micron moves the top. A wider partition takes the width
from the column beside the bank field in the south-west leg and from the
north margin in the north-east leg, which then leaves too few tracks for
lane 3's 81 wires. A taller one moves ``u_link1`` up into the 10.08 um gap
under ``u_link2``, so the north-east leg must move up as well and its
partitions' extra height comes out of the setback east of the notch. Trial
r15a tried one row more (1,500 x 786.24 um): the setback under the notch
narrows from 31.5 to 23.94 um, the one east of the notch from 20.16 to
12.48 um (one row for lane 2's buffers instead of four) and the north
margin from 34.38 to 26.82 um. The top's power grid then failed
(PSM-0069): the mirrored partitions' supply pins move by 7.56 um against
the 60 um TopMetal2 pattern, and ``u_link2`` and ``u_link3`` lost their
VSS connection. A taller box needs the north-east leg moved by a multiple
of the strap pitch or the top's TopMetal2 pattern laid out again; we did
not take it further.

Flat shift-mode hold
--------------------

In shift mode ``scan_clk`` reaches a partition's ``core_clk`` and ``tx_clk``
pins through the top's core and transmit trees. The partition alone times
its three clock ports together and kept +0.236 ns on the failing path. In
the flat r14 timing, the transmit branch to ``u_link0`` ends in a buffer
under the notch, since the lane channel beside the pin has no rows, and
drives 1.8 mm of wire::

  clkbuf_leaf_0__01127_/X (sg13g2_buf_16)      0.407 pF            0.649
  u_link0/clkbuf_0_tx_clk/A   slew 0.482       wire 0.254          0.903
  u_link0/clkbuf_0_tx_clk/X   (0.061 ns alone)  0.150              1.053
  u_link0/clkbuf_0_core_clk/X                                      0.733 (early)

The late transmit arrival behind the partition's root buffer came 0.320 ns
after the early core arrival, against 0.015 ns alone, and the path lost
0.270 ns. The partition's shift-mode hold repairs, at the clock tree and in
the ECO, now take such a gap as a late source latency on the ``tx_clk`` and
``rx_clk`` ports (``a1ab604``, ``19e8365``), on top of their 0.10 ns margin.
The sign-off constraints are unchanged. The gaps beyond the partition
alone, at the root buffers, over the four partitions:

========================  ========  ==========  ==========  ==========
late pin, early pin       r14       r15 build1  r15 build3  repair
========================  ========  ==========  ==========  ==========
``tx_clk``, ``core_clk``  0.305 ns  0.444 ns    0.182 ns    0.45 ns
``core_clk``, ``tx_clk``  0.017 ns  below 0     0.115 ns    none
``rx_clk``, ``core_clk``  0.342 ns  0.345 ns    0.266 ns    0.35 ns
========================  ========  ==========  ==========  ==========

The top's tree moves that transmit branch by 0.1 to 0.4 ns from one build
to the next. Flat shift-mode hold at the fast corner:

=========================================  ==========  ====================================
partition and top                          hold, fast  worst end
=========================================  ==========  ====================================
r14 and r14                                -0.034 ns   u_link0 ``u_wptr_sync.meta[5]/D``
r14 with the ECO at 0.31 ns, and r14       +0.075 ns   the top's ``u_reg_port.block[2]/D``
r15 build1 (0.31 ns), its own top          -0.001 ns   u_link0 ``u_ul.u_buf.mark_q[4]/D``
r15 at 0.45 ns, build1's top               +0.099 ns   the top's ``dfe_dl_iq1[9]``
r15 build3 (0.45 ns), its own top          +0.048 ns   u_link0 ``u_rptr_sync.meta[6]/D``
=========================================  ==========  ====================================

In build3 the transmit branch came early and the path from ``tx_clk`` into
``core_clk`` took the margin. Taking ``core_clk`` 0.15 ns late as well cost
678 hold buffers in the ECO, mostly on core-side inputs, and was not kept.
``flat-hold-shift-fast`` stays in ``signoff/pending`` until a release build
of both levels passes with margin. The lasting cure is in the top: a
transmit branch to ``u_link0`` that does not run 1.8 mm unbuffered, or a
tighter bound on the skew between the partitions' pins than the 0.40 ns
that the top's tree may spend.

The ports' latency adds hold buffers only on paths into the transmit and
receive domains: 812 shift-mode buffers at the clock tree against 547 on
the r14 floorplan at 0.31 ns, and 994 on the new floorplan at 0.45 ns. The
Gray buses keep 1.45 ns of delay and 0.12 ns of spread at most in build3.

Both levels
-----------

Build3 is both levels from ``22e79c1`` (partition first, then its views,
then the top), in 1.4 and 10 minutes at eight threads. Both routed with no
router violation. Build2, from ``19e8365``, whose partition abstract still
reached 0.63 um out of the die, left the top's detailed router at 76,937
violations after two rounds (congestion near 964.8, 3081.6 um, at the
north end of the notch's east edge) and is not counted.

====================================  ===============  ===============
figure                                r14              build3
====================================  ===============  ===============
partition cells synthesized           25,645           24,986
partition rows used at placement      66.8%            64.8%
partition cell area, final            693,172 um2      690,633 um2
partition setup, flow, slow           +1.219 ns        +0.761 ns
partition hold, flow, func / shift    +0.045 / +0.100  +0.102 / +0.101
top setup, flow, slow                 +0.040 ns        +0.442 ns
flat setup, func, slow                +0.509 ns        -0.327 ns
flat hold, func, fast                 +0.072 ns        +0.041 ns
flat hold, shift, fast / slow         -0.034 / +0.246  +0.048 / +0.093
core_clk insertion, skew              2.901 / 0.720    2.796 / 0.669
tx_clk skew across partitions         0.258 ns         0.508 ns
====================================  ===============  ===============

Build3's flat functional setup fails at ``u_link3/u_tx_rst.meta/RESET_B``,
against the 6.0 ns bound on ``tx_rst_n``. The top's buffer chain along the
reset net reached ``u_link3``'s pin at 5.64 ns (3.63 ns in r14), and the
partition's own 0.45 ns of buffers and 0.23 ns of recovery follow. The
top's own timing (+0.442 ns) does not see that part, because the
partition's view gives the pin a setup of about -0.5 ns against
``tx_clk``, which counts the clock insertion that the bound ignores. It is
a miss of the top's rebuilt reset wiring, not of these changes, and is
open.

Not run
-------

* Sign-off on either level; the figures are the flow's and our checks'.
* The scan shift simulation, the four-state simulation and the equivalence
  of the final netlists on build3.
* A second build of both levels from ``22e79c1`` to see how far the top's
  transmit branch moves again.
* Trial r15a beyond the top's power grid.
