Outline at 62%
==============

The limits now hold the top's bounding box to 8.2 mm2, and our floorplan
check holds the rows to 57 to 65% utilization, the L to the 62% outline and
the notch to 18 to 22% of the box. Three arrangements were laid out inside
8.2 mm2 on the partition as built (commit ``90c7e5d``, partition of r07) and
judged at placement, the clock tree and global routing. None routed, so the
built L stays and its misses stay listed.

Arrangements
------------

A keeps the built topology and narrows the elbow to 1,065 um: the notch
987 x 1,513 um, ``u_link2`` and ``u_link3`` shifted west, the turned bank
pairs two by two against the east edge, a 98 um column of rows beside
``u_link0`` and ``u_link1`` and a 149 um strip above the banks.

Z moves ``u_link2`` and ``u_link3`` east of ``u_link1`` and down to the top of
the bank field (box 3,138 x 2,609 um, notch 1,510 x 983 um). The banks
stand upright in pairs, two columns by two rows, each pair's channel opening
west on the column of rows beside ``u_link0`` and ``u_link1`` or east on a
routing channel along the east edge. The DFE pins moved with the strip of
rows above the banks. A variant leaves 100 um of the west column without
rows.

H keeps Z's outline and puts the top's logic in a 170 um column between the
two bank columns, reached from ``u_link0`` and ``u_link1`` on Metal5 over the
banks.

Each needed two repairs of the flow first. The rows in the setbacks at the
notch drew the top's logic out to the lanes, so soft blockages keep global
placement out of them outside the lane and clock buffers' reach, and the
rows are cut out of every declared channel rather than only where a row
lies wholly inside it.

Results
-------

==================  =======  ======  =====  ===========  ========  ========  ================================
arrangement         box mm2  notch   L mm2  utilization  WNS CTS   core ins  global route
==================  =======  ======  =====  ===========  ========  ========  ================================
built (r08)         8.72     19.9%   6.99   23.2%        +0.68     3.17      routes, no overflow
A                   8.19     18.2%   6.70   62.8%        -1.30     4.05      1,306 nets across the field's
                                                                             top edge, 754 tracks; 20% of
                                                                             the die over capacity
Z                   8.19     18.1%   6.70   45.5%        +0.07     2.97      996 nets, 764 tracks; 5% over
Z, west channel     8.19     18.1%   6.70   60.5%        +0.05     3.64      1,732 nets, 946 tracks; 14% over
H                   8.19     18.1%   6.70   43.3%        +0.63     3.06      1,335 nets, 737 tracks; 7% over
==================  =======  ======  =====  ===========  ========  ========  ================================

WNS is the flow's setup slack after the clock tree (ns, slow corner). The
core insertion is the latest core_clk source latency that the tree step
reports (ns), which the top alone sees. The global route columns quote the
router's own messages, for instance from Z:

::

  [WARNING GRT-1285] 996 nets must cross the edge of the area from (36.0, 957.6) to
  (3138.2, 2608.6) um, but at these settings the router counts 764 tracks across it
  [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 210%
  near (3024.0, 748.8) um.

In A the placement also strung the core reset to the DFE port through 30
repeaters (recovery slack -5.1 ns at placement), because no rows lay
between the reset synchronizer and the strip.

Diagnosis
---------

Inside 8.2 mm2 with an 18% notch the L is 6.72 mm2 at most. The partitions
and banks with their halos take 6.07 mm2 and the lanes, setbacks and
margins 0.2 mm2, which leaves 0.45 mm2 for the top's cells and all the
wiring between the blocks. The bank field, about 1.0 by 1.4 mm, closes
Metal2 to Metal4, so the wires between the partitions and the top's logic
must cross its edges through strips of 40 to 150 um, where the router finds
23 to 45% fewer tracks than nets. Fewer rows (Z against Z with the west
channel) made it worse, because the remaining rows packed the logic
tighter into the same strips. The built elbow has 0.27 mm2 more strip than
A and routes.

What followed
-------------

The built L stays the layout, and the top's utilization (23.2%), its L
(6.99 against 6.50 mm2) and its box (8.72 against 8.2 mm2) stay listed in
signoff/pending. The floorplan check now measures utilization on rows and
holds the L and the notch, and the flow cuts rows out of every channel. A
review of the corrected plan worked seven more arrangements on paper and
found none that fits (Design review, rows 16 to 23). Not tried: a smaller
or reshaped partition, which its own 63% of rows leaves no room for.
