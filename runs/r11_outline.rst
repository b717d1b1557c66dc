Outline at 62%, fourth attempt
==============================

Release 1.1 leaves the top open on its outline: bounding box 8.72 mm2
against 8.2, L 6.99 mm2 against 6.50 for the 62% outline, rows at 23.2%.
This fourth attempt was free to change the partition, its pins, the banks
and the top's pins. Its arrangements were built as floorplan trials (``make
trial TRIAL=NAME``, settings in ``flow/trials/NAME/``, build folder
``build/trial/NAME``), each through placement, the clock tree and global
routing, and the one without overflow through detailed routing. The trials
read the synthesized 1.0 netlists and the released partition's timing
views, which the ECO of 1.1 leaves as they are at the top. The reasoning and
the figures behind each step are in the plan (Floorplan, Fourth attempt),
and the router's own lines in ``tools/logs/r11_outline.txt``.

Trials
------

``r11a`` is arrangement A of the earlier record again, on the current
flow: box 2,605.44 x 3,144.66 um (8.19 mm2), notch 18.2%, the turned bank
pairs two by two against the east edge. The global router finds 874 nets
that must cross the line between ``u_link0`` and ``u_link1`` (``y`` = 820.8
um) against 602 tracks, with 3% of the die over capacity.

``r11b`` keeps Metal4 and Metal5 free over the partition's east 200 um,
north of its SRAM band, so that the top could run wires over ``u_link0``
and ``u_link1``. The partition places as before (rows at 63.0%, slack
+0.450 ns at placement and +1.073 ns after the clock tree at the slow
corner, with its scan flops, clock gates, 5% OCV and uncertainty), but
its own global route fails: its 330 core pins, which all lie beside the
SRAMs in the south 160 um of the east side, must leave that zone across
227 tracks. The top was not built on it.

``r11c`` moves the DFE pins to the logic that they serve. Lane 0, which
serves ``u_link0`` and ``u_link1`` and whose pair registers sit in the lower
bank row, goes to ``y`` = 400 um on the east edge; lane 1 stays level with
the strip above the banks. Lane 0's wires then cross the lower banks on
Metal5. The global router finishes without overflow (8,038 gcell edges over
the adjusted capacity, all with free tracks), and detailed routing ends with
no violation and no unrouted net: setup +0.697 ns at the slow corner, hold
+0.096 ns at the fast one, functional mode. The floorplan check passes ten
of its twelve items and fails two: the rows hold the cells at 36.4%, and the
L is 6.699 mm2 against 6.492 mm2 for its 62% outline.

``r11d`` to ``r11h`` cut the rows to reach 62%. In ``r11d`` the logic
spread into the lane setbacks along the notch, over a millimetre from the
partitions' core pins, and placement read -6.589 ns; the trial was stopped
during global routing. ``r11e`` keeps global placement out of the setbacks with soft
blockages and makes the rest of the elbow a routing channel, at 54% rows;
``r11f`` goes to 63.5% with a 25 um column of rows beside the banks and
declares the lane-3 strip over ``u_link3`` a channel. It passes all twelve
items of the floorplan check. ``r11g`` is ``r11f`` with the DFE pins split
once more, each downlink lane level with its pair channel; its L misses
the check's 62% outline by 0.001 mm2. ``r11h`` is ``r11g`` with a 60 um
column of rows beside the banks and the rows above the banks moved 66 um
north, so that more of the logic that serves ``u_link0`` and ``u_link1``
sits beside them. All four overflow in global routing: ``r11e`` to
``r11g`` at the bank field's north edge and the upper pair channels,
``r11h`` at the notch corner, where the strip meets the gap under
``u_link2``.

=====  ===========  ======  =====  ============  =========  ===============  ===============================
trial  rows         L mm2   notch  WNS at tree   WNS place  nets at y=1,456  global route
=====  ===========  ======  =====  ============  =========  ===============  ===============================
r11a   36.7%        6.699   18.2%  +0.314        +0.252     698              874 nets / 602 tracks, 3% over
r11c   36.4%        6.699   18.2%  +0.268        +0.329     628              no overflow, routes, 0 DRC
r11d   63.2%        6.699   18.2%  +0.084        -6.589     727              stopped, placement far off
r11e   54.1%        6.699   18.2%  +0.663        -0.193     763              3% of the die over, up to 168%
r11f   63.5%        6.699   18.2%  +0.697        -2.692     763              6% over, up to 566%
r11g   62.9%        6.699   18.2%  +0.674        +0.046     787              929 nets / 648 tracks, 3% over
r11h   63.5%        6.699   18.2%  +0.587        -0.599     723              1,084 nets / 697 tracks, 11% over
=====  ===========  ======  =====  ============  =========  ===============  ===============================

Slacks are the flow's at the slow corner in ns, at placement with ideal
clocks and after the clock tree's repair. The nets at ``y`` = 1,456 um are
the signal nets whose pins lie on both sides of the bank field's north edge
between the partitions' core side and the east edge, counted on the placed
database (``make TRIAL=NAME build/trial/NAME/fde_top/cuts.txt``). The L and
notch are the floorplan check's. Each box is 8.193 mm2.

The pictures show the gcell edges over the router's adjusted capacity, in
yellow to red by how many tracks they lack, over the partitions (green)
and the banks or SRAMs (blue). They were drawn by ``flow/congestion_map.py``
from each trial's congestion report.

.. list-table::
   :widths: 33 33 33

   * - .. image:: img/r11a_congestion.png
          :width: 200

       r11a
     - .. image:: img/r11c_congestion.png
          :width: 200

       r11c, routes
     - .. image:: img/r11e_congestion.png
          :width: 200

       r11e
   * - .. image:: img/r11f_congestion.png
          :width: 200

       r11f
     - .. image:: img/r11g_congestion.png
          :width: 200

       r11g
     - .. image:: img/r11h_congestion.png
          :width: 200

       r11h
   * - .. image:: img/r11b_congestion.png
          :width: 200

       r11b, the partition
     -
     -

Diagnosis
---------

At 62% the top's 0.18 mm2 of cells get 0.29 mm2 of rows, and 0.14 mm2 of
those are rows that hold few cells by purpose: the pair channels, where the
bank read logic sits level with the read data, and the lane setbacks for the
lanes' port and hold buffers. The logic then packs into the strip above the
banks, and ``u_link0``, ``u_link1``, the lower bank row and the south pins
all talk to it across the bank field's north edge: 763 to 787 nets against
644 tracks at the router's reserve and 786 with none. With rows at 36% the
placer keeps 44% of the logic in a 108 um column beside ``u_link0`` and
``u_link1``, the edge carries 628 nets, and the layout routes.

The plan weighs the other levers with their figures: a partition of another
shape adds no track in the same L, the turned partitions leave only the
south 259 um of the partition's east side facing the elbow, tracks kept free
over the partition block its own pin escape (``r11b``), and a narrower
register port can only narrow its shared write path, 36 nets of the 100
or more that are missing, without moving the access edge that Interface
gives the links. None removes the cause, so the attempt stops there.

r11c as the next layout
-----------------------

The review of the changed plan found that r11c misses one outline target
by less than the built L, which misses the box, the L and the rows (design
review, row 26). r11c was therefore taken on through the post-route ECO
stage to its final database (``make TRIAL=r11c
build/trial/r11c/fde_top/6_final.odb``) and judged with our flat and clock
checks on it and the released partition (``make CHECKS_OUT=build/trial/r11c/checks
CHECK_DB_fde_top=build/trial/r11c/fde_top/6_final.odb check-clocks
check-flat-timing``), and with the sign-off command's layout, timing and
electrical groups (``signoff run signoff/fde_top_trial.toml --only
slack,electrical,ir,power,clocks,routing,antenna,grid,placement``).

==================================  ==================  ==================
figure                              limit               r11c final
==================================  ==================  ==================
core_clk insertion, skew            5.1 ns, 0.8 ns      2.680, 0.709 ns
rx_clk insertion, skew              2.7 ns, 0.5 ns      1.519, 0.184 ns
tx_clk skew across partitions       0.8 ns              0.321 ns
flat setup / hold, func, slow       0 ns                +0.696 / +0.197 ns
flat hold, func / shift, fast       0 ns                +0.027 / +0.041 ns
flat hold, shift, slow              0 ns                +0.189 ns
router violations, unrouted nets    0                   0, 0
sign-off slack, 42 items            0 ns                all pass
sign-off setup / hold, worst         0 ns                +0.411 / +0.065 ns
sign-off slew, slow corner          2.507 ns            2 pins over
static IR drop, top's share         1.0%                0.458%
power, func mode                    .                   103.5 mW
==================================  ==================  ==================

The sign-off run passed its placement, grid, antenna, slack, routing,
clock, power and IR groups, and failed its electrical group on two input
pins with too slow a slew at the slow corner: the port buffer of
``scan_out[22]`` (2.873 ns) and ``u_link0/hop_in_data[3]`` (2.803 ns), both
at the end of long wires. The post-route repair had found eight slew
faults with its 15% margin and buffered the rest, but could not legalize
all its buffers near the south pins. The other groups of sign-off (bench,
equivalence, DRC, LVS, levels, goals and the rest) were not run on the
trial, and neither were the integration reports.

``r11i`` is ``r11c`` with one change for those two slews: placement
buffers every wire longer than 700 um (``max_wire_length``, a setting that
the released levels leave unset), since a routed wire is not cut for length
later. Its detailed routing ends with no violation (setup +0.183 ns at the
flow's slow corner, hold +0.100 ns at the fast one), and on its final
database every figure stays within its limit:

==================================  ==================  ==================
figure                              limit               r11i final
==================================  ==================  ==================
core_clk insertion, skew            5.1 ns, 0.8 ns      2.674, 0.679 ns
rx_clk insertion, skew              2.7 ns, 0.5 ns      1.514, 0.184 ns
tx_clk skew across partitions       0.8 ns              0.354 ns
flat setup / hold, func, slow       0 ns                +0.398 / +0.244 ns
flat hold, func / shift, fast       0 ns                +0.101 / +0.056 ns
sign-off setup / hold, worst        0 ns                +0.322 / +0.112 ns
sign-off electrical, 19 items       pass                all pass
static IR drop, top's share         1.0%                0.464%
power, func mode                    .                   104.7 mW
==================================  ==================  ==================

Sign-off's antenna, slack, electrical, routing, placement, grid, clock,
power and IR groups pass on it (``signoff run signoff/fde_top_trial.toml -D trial=r11i
--only ...``).

The top's full DRC deck with the partitions drawn in
----------------------------------------------------

Release 1.1 stays the layout, so its top GDS got the kit's full deck, extra
rules included, with the partitions drawn in: ``signoff run
signoff/fde_top_eco.toml -j 4 --only drc`` in a checkout of ``9a9d328``,
whose build folder held the 1.1 databases and no run of the partition, so
that sign-off had no earlier pass on the partition's GDS to take it as a
black box. The top's configuration now gives the decks eight times the
default time-out (``patience = 8``). The machine was not quiet throughout:
the floorplan trials, their checks and two CI runs ran beside it, up to 20
threads on 15 cores for short spells. It ran to the end in 4 h 1 min, half
of its time-out, and found nothing::

  PASS  drc          3 of 3 items passed, 14435 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

The deck ``extra0``, which had not finished in 180 minutes in r10, took 3 h
55 min; ``extra2`` and ``extra3`` took about 1 h 50 min each, and every
other deck under an hour. All 862 rules gave no marker, and the GDS held
every shape and cell of the database. The SRAMs stay the kit's black boxes
and density was not checked, as in every DRC run of the project.

What followed
-------------

Release 1.1 stays the released layout in this run. Its outline rows in
``signoff/pending`` now give the fourth attempt's figures. The box of 8.2
mm2 is reachable with this partition only with the top's rows near 36%
(``r11c``), which the 62% target does not allow, and r11c is the layout
that a release 2.0 takes, with its rows and L listed: the RTL with both
patches of ``eco/``, the flow without an ECO stage, the top's settings of
``flow/trials/r11i`` (r11c's with the wire-length bound), and both levels'
sign-off runs. None of that was started here, but for one look: the
partition's netlist synthesized from the patched RTL (the ECO's
``build/eco/fde_link/synth.v``), taken through the released partition
stages from floorplan to detailed routing with ``NETLIST`` pointing at it,
routes with no violation, setup +1.169 ns at the slow corner and hold
+0.090 ns at the fast one in functional mode.

The flow gained what the trials needed, each setting of the released flow
left as it was: a settings file and build folder per trial
(``flow/trial.mk``), optional groups of the partition's core pins and of
the DFE pins, areas of a layer kept free in the partition and cut out of
its abstract, soft blockages at the top, the floorplan check on a trial,
the congestion picture and the cut counts. Built with no trial settings,
the flow gave DEF files identical to the released ones at both levels
through the clock tree, and at the partition through global routing.

Not checked in the trials: shift-mode timing after routing, flat timing,
IR drop, antennas and the sign-off decks. They were not needed to decide.
