Release 1.0
===========

The release layout is r08: the floorplan of r07 with rows cut out of every
channel, the post-route ECO stage at both levels, a delay cell ahead of each
rx clock mux's scan input, and the bench that catches 26 of the partition's
30 mutants. Both levels were built from commit ``5afe674`` in a clean clone in
about four minutes, and judged by ``signoff run --release`` after a run that
recorded their figures (``runs/signoff.csv``), the partition first.

Verdicts
--------

::

  SIGNOFF PASS fde_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF FAIL fde_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
          fail die_area_um2: 8.723e+06 (at most 8.2e+06) [open: 8.72 mm2 bounding box against 8.2 (r08);
          no arrangement inside 8.2 mm2 routed (plan, Outline at 62%)]

A release run fails on any open item, and the top's one open item is its
bounding box (run record "Outline at 62%"). Every other group of the top
passes, DRC, LVS, mutants and its partition's verdict among them.

=======================================  ====================  ====================
figure                                   fde_link              fde_top
=======================================  ====================  ====================
setup slack, worst mode and corner       +0.984 ns             +0.708 ns
hold slack, worst mode and corner        +0.070 ns (func,      +0.103 ns (shift,
                                         fast)                 fast)
mutants caught, all / control            26 of 30 / 19 of 20   30 of 30 / 16 of 20
line and branch coverage                 99.8% / 99.0%         99.4% / 98.5%
static IR drop, worst rail (share)       0.083% (2.0%)         0.259% (1.0%)
workload power                           20.74 mW              103.07 mW, with the
                                                               partitions
DRC, LVS                                 clean, clean          clean, clean
bounding box                             1.174 mm2 (1.19)      8.723 mm2 (8.2)
=======================================  ====================  ====================

Both DRC runs used the kit's deck without its extra rules, which a release
of over 10,000 cells leaves out, and density was not checked. The partition's
extra rules were last run clean on the r07 layout.

Our own checks on the same databases (``make check-floorplan check-flat``
and ``make reports``) pass, each also seen to fail on its bad input:

========================================  ==============================
check                                     r08
========================================  ==============================
flat setup, func, slow                    +0.673 ns
flat hold, func, fast                     +0.085 ns
flat hold, shift, fast                    +0.029 ns
core_clk insertion and skew               2.782 ns, 0.621 ns
rx_clk insertion and skew, worst link     1.514 ns, 0.184 ns
tx_clk skew across the partitions         0.361 ns
Gray buses, worst delay and spread        within 6.0 ns and 1.0 ns at
                                          both corners
partition utilization                     63.0% of rows
top utilization, L, notch                 23.2% (listed), 6.99 mm2
                                          (listed), 19.9%
========================================  ==============================

What changed since r07
----------------------

The partition's sign-off went from OPEN to PASS once the bench read the
receive status in the first core cycle after a receive reset, which catches
a reset synchronizer that loses its reset. The ECO's design-rule pass
removed the top's one capacitance miss, which sign-off's extraction reads
12% higher than the flow's. Flat shift-mode hold at the fast corner read
-0.038 ns after the rows were cut out of the channels, on a path from the
rx domain into the core domain inside ``u_link0``; the delay cell ahead of
each rx mux's scan input brought it to +0.029 ns. A try at the same fix in
the partition, extra hold on such paths there, broke the partition's
functional setup, because the slow corner asked for about 2 ns of buffers,
and was dropped.

Not run or left open: the stricter antenna deck, the kit's extra DRC rules
on r08, a reset alone from a random start, and resets stepped through the
crossings other than the frame event (Verification, "Not covered"). The
design review's row 24, a false round-trip stamp after a receive reset,
stays open on the frozen RTL.
