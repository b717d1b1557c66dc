Flow at CONTEXTS 12 with registered uplink read data
=====================================================

The flow as CI runs it, on commit ``a2a97b5``, with ``CONTEXTS`` at 12, the
uplink read data registered beside each bank, and the partition still on
its first-cut outline of 1,460 x 730 um. The partition went through
detailed routing, since the top is placed against its views, and the top
through placement.

=====================================  ==================  ==================
figure                                 fde_link            fde_top
=====================================  ==================  ==================
utilization at placement (plan's)      73.1%               18.3%
setup WNS / hold at placement          +0.292 / -0.634     +0.284 / -0.146
setup WNS / hold after the tree        +0.001 / -0.021     not run
setup WNS / hold at global route       -0.017 / -0.045     not run
global-route overflow                  0 (39 edges over    not run
                                       the adjusted
                                       capacity, all with
                                       free tracks)
router violations, antenna faults      0, 0                not run
early sign-off (sdc, constrained,      PASS                PASS
exceptions)
=====================================  ==================  ==================

Findings
--------

* The registered uplink read data took the top from -0.651 ns at
  placement (r02) to +0.284 ns. Placement slack is with ideal clocks.
* The partition is 73.1% full on its old outline, past the 57 to 65% band.
  An outline of about 1,560 x 783 um holds it at 61.8% (seen on a trial
  placement that was not landed, because the top's floorplan must move
  with it). Both utilizations stay listed in ``signoff/pending``.
* The partition's hold misses after the tree and at global route are
  small and come before any hold repair on the routed database.
* The early sign-off first stopped on a via rule (viaTop1Array) that only
  the kit's own technology LEF defines. The flow now reads the platform's
  technology LEF, which sign-off reads too.

Not checked
-----------

The top was not routed at this commit, and no whole sign-off run was made.
