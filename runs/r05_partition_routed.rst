Partition routed to GDS on its 1,500 um outline
================================================

The partition went through the whole flow on commit ``7281fb5``: synthesis,
scan swap and stitching, placement, clock trees with shift-mode hold
repair, global routing with antenna cells at the edge pins, detailed
routing with fill, the final database, GDS and the three timing views. The
run was made with eight threads and took about seven minutes from synthesis
to the views.

=====================================  ==================  ==================
figure                                 r04 (a2a97b5)       r05 (7281fb5)
=====================================  ==================  ==================
outline                                1,460 x 730 um      1,500 x 782.46 um
cells after synthesis                  25,410              23,394
utilization at placement (plan's)      73.1%               62.6%
setup WNS / hold at global route       -0.017 / -0.045     +1.120 / +0.095
setup / hold after detailed routing,   not run             +0.940 / +0.197
slow corner, extracted
setup / hold after detailed routing,   not run             +1.998 / +0.070
fast corner, extracted
router violations, unrouted nets       0, 0                0, 0
=====================================  ==================  ==================

Findings
--------

* An outline of 1,560 um gave 59.3% and 1,500 um gives 62.6%, so the
  partition is 1,500 um long. The shorter side also gives the top's elbow
  60 um more width.
* The first routed runs missed hold by 2 ps at the slow corner and 41 ps at
  the fast one, always on ``ul_rd_data``. Its budget of 7.1 ns still took the
  bank's B_DOUT as the launch, although the top registers the data beside
  the bank. With the 5.0 ns of the other core inputs, hold repair has room
  and both corners meet setup and hold.
* The sign-off command's first whole run on this partition (on an earlier
  database of the same outline) passed DRC, LVS, antennas, the grid, IR
  drop, power, routing, equivalence and coverage. It failed shift-mode
  recovery on the reset tree (-0.91 ns against the 6.0 ns bound), shift-mode
  hold (66 endpoints), six unbuffered ports, an unbudgeted ``hop_in_drop`` and
  seven unread write-data bits. The resets are now constants in shift mode,
  every port is buffered, and the other items have their entries. A later
  run with ``--only slack,electrical,sdc,constrained,exceptions,crossings,structure``
  passed all seven groups.

Not checked
-----------

The bench's gate-level and mutant checks are open, and no whole sign-off run
was made on this exact database.
