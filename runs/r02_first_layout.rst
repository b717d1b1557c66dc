First layout at both levels
===========================

The first flow run took both levels from synthesis through detailed
routing with ``CONTEXTS`` at 10, the partition on its first-cut outline
of 1,460 x 730 um and the top on the plan's L of 2.86 x 3.06 mm. Each
stage wrote its checkpoint, and the flow ran in about 2.5 minutes.

=====================================  =================  =================
figure                                 fde_link           fde_top
=====================================  =================  =================
utilization at placement (plan's)      63.6%              17.9%
setup WNS after placement, ideal       -0.215 ns          -0.651 ns
setup WNS / hold after the tree        +0.001 / +0.003    -0.160 / +0.061
setup WNS / hold at global route       +0.010 / -0.032    -0.235 / -0.113
router violations                      0                  0
clock skew                             core 0.42 ns       core 1.59 ns,
                                                          tx 0.85 ns
=====================================  =================  =================

Findings
--------

* The paths from each uplink bank's B_DOUT to the partition's input
  register missed at placement by -0.18, -0.73, -0.04 and -0.80 ns for
  links 0 to 3. The bank's output pins spread along its 685 um edge, and
  the plan left only about 0.4 ns for the wire. The fix was in the RTL: a
  register beside each uplink bank takes the read data, one cycle later.
* The top's own logic is about 0.12 mm2 of cells, so the plan's outline
  leaves it at 17.9% against the 62% target. The outline has to shrink
  around the partitions and banks. That is open.
* The top's tree does not yet allow for the partitions' own insertion
  delay, so core_clk skew across the hierarchy is 1.59 ns against 0.8.
  That is open.

Not checked
-----------

Timing repair after routing, antennas, fill, GDS and sign-off were not
run. The skew figures come from the flow's own report, not from flat
timing across both levels.
