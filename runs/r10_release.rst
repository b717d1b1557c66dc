Release 1.1, both patches
=========================

Release 1.1 is the release 1.0 layout (r08, commit ``5afe674``, tag
``v1.0``) with a functional ECO of the link partition, the reset cases that
the 1.0 bench left out, and corrected hand-off views. The 1.0 RTL, scripts
and databases are unchanged, and ``make`` still rebuilds them. The ECO
carries two patches, which ``make`` applies to a copy of the RTL:

* ``eco/rtd_stamp.patch``, for the false round-trip stamp after a receive
  reset (design review, row 24), the only patch of run r09;
* ``eco/rx_align.patch``, for ``RTD`` one word low with the comma at bit
  offset 0 (design review, row 25): the comma search takes window offsets
  0 to 39 in place of 1 to 40.

The scripted edit of the routed partition database (``make eco``)
synthesizes the patched RTL, takes the fan-in cones of the changed registers
into the database by name, removes the dead gates, legalizes only the new
cells, routes incrementally, fills, and runs the release's repair and
finish stages. The aligner's search feeds the shifter that forms the
aligned word, so the second patch takes the whole fan-in of the aligner's
``word``, ``offset``, ``locked`` and ``hit`` registers again. The top keeps
its own routed database and takes the ECO partition's GDS and views, each
corner's Liberty view written in a session of its own.

Each level was judged by a run that recorded its figures
(``runs/signoff.csv``) and then by ``signoff run --release``, on commit
``e6b1d5f``. The top's record run followed the partition's release run,
since the top reads the partition's power from it.

Verdicts
--------

::

  SIGNOFF PASS fde_link-eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF FAIL fde_top-eco (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults
          fail die_area_um2: 8.723e+06 (at most 8.2e+06) [open: 8.72 mm2 bounding box against 8.2 (r08,
          kept by the ECO); no arrangement inside 8.2 mm2 routed (plan, Outline at 62%)]

A release run fails on any open item, and the top's one open item is still
its bounding box, which the ECO keeps (run record "Outline at 62%").

Before and after
----------------

The 1.0 column is r08's release runs; the 1.1 column is this run's.

=======================================  =====================  =====================  =====================  =====================
figure                                   fde_link 1.0           fde_link 1.1           fde_top 1.0            fde_top 1.1
=======================================  =====================  =====================  =====================  =====================
cells synthesized                        23,354                 23,349                 6,188                  6,188
cells placed                             32,124                 32,138                 13,394                 13,394
ECO cells added, removed                 .                      945, 931               .                      .
ECO cells resized, moved                 .                      0, 0                   .                      .
ECO nets rerouted                        .                      2041                   .                      .
setup slack, worst mode and corner       +0.984 ns              +0.984 ns              +0.708 ns              +0.708 ns
hold slack, func, fast                   +0.070 ns              +0.070 ns              +0.127 ns              +0.127 ns
hold slack, shift, fast                  +0.082 ns              +0.089 ns              +0.103 ns              +0.103 ns
workload power                           20.74 mW               20.84 mW               103.07 mW              103.45 mW
static IR drop, worst rail               0.083%                 0.083%                 0.259%                 0.260%
router violations, DRC, LVS              0, clean, clean        0, clean, clean        0, clean, clean        0, clean, clean
bench runs passing, RTL                  8 of 8                 9 of 9                 8 of 8                 9 of 9
rx latency, bench ``test=workload``      161.09 ns              177.05 ns              161.09 ns              177.05 ns
mutants caught, all / control            26 of 30 / 19 of 20    26 of 30 / 19 of 20    30 of 30 / 16 of 20    30 of 30 / 16 of 20
line and branch coverage                 99.8% / 99.0%          99.8% / 99.0%          99.4% / 98.5%          99.4% / 98.6%
bounding box                             1.174 mm2              1.174 mm2              8.723 mm2              8.723 mm2
=======================================  =====================  =====================  =====================  =====================

The rx latency rises by one ``rx_clk`` (16.28 ns) because the bench's
workload puts a comma at bit offset 0, which now takes the delay of the
other 39 offsets; the limit is 201.38 ns. The 1.0 bench had eight runs; in
1.1 the sample of the reset sweep is the ninth, and ``test=tx_phase``
resets each link's receive side with its ``RTD`` receive toggle at 1. On
the 1.0 RTL both fail on the false stamp (design review, row 24), and
``signoff/pending`` lists them for the 1.0 configurations.

The partition's ``[frozen]`` table (``signoff/fde_link_eco.frozen.toml``,
written by ``flow/eco/frozen_except.py`` from the ECO's change report) held
ports, pins, pin order, outline, placement and clock tree against the 1.0
database, with 932 exceptions: the 931 cells that the ECO removes and
``u_rtd.rx_toggle_late``, which takes the removed ``u_rtd.rx_armed_q``'s
scan place and clock leaf. TopVia1 and TopMetal1 are held unchanged; its 9
items passed. Via4 and Metal5 are no longer held, as in r09: the router
used Metal5 for the aligner's nets, and an earlier run of this ECO with
them held found 391 and 392 changes there. The ECO netlist was proved equal to the patched RTL by
sign-off's equivalence and RTL checks, and by our own equivalence check.

The release DRC runs used the kit's deck without its extra rules, which a
release of over 10,000 cells leaves out (590 rules at each level). The full
deck ran on the partition's 1.1 GDS in a run of its own (``signoff run
signoff/fde_link_eco.toml --only drc``, commit ``e6b1d5f``): 862 rules, 0
violations, in 42 minutes. On the top it ran in the clean-checkout ``make
signoff`` below: 862 rules, 0 violations, in 19 minutes, with the partitions
(passed in their own run) and the SRAMs as black boxes. Density was not
checked at either level.

A first full-deck run at the top (``signoff run signoff/fde_top_eco.toml
--only drc -j 3``, commit ``e6b1d5f``) started before the partition's
release run had passed, so it drew the partitions in instead of taking them
as black boxes. It read ERROR, not a pass: the deck ``extra0`` had not
finished after sign-off's limit of 180 minutes, on a machine shared with the
release runs and CI. Its other decks (the well, front and back tables and
``extra1`` to ``extra5``) ended with no marker. The top's full-deck result
above is therefore the clean checkout's, with the partitions as black boxes
after their own run had passed. The deck was run again to the end with the partitions
drawn in, in r11 (record "Outline at 62%, fourth attempt"): 862 rules, no
marker.

Sign-off does not see antenna ratios on nets that cross a hardened block's
edge, and the kit's antenna deck passes most of them. The stricter copy of
that deck which the sign-off command's notes give for this kit (a net's
ratio counts unless a diode of more than 0.16 um2 sits on it) was run by
hand on the top's 1.1 GDS with the partitions drawn in (KLayout, 6 threads,
28 minutes): no marker. It is a look, not one of the project's checks, and
was not seen to fail on a bad input.

Clean checkout
--------------

``make signoff`` in a fresh clone of ``d470586`` ran to the end in 92
minutes with exit 0. It rebuilt both 1.0 levels, applied the ECO at both
levels, and ran the sign-off command on each ECO level without
``--release``: ``fde_link-eco`` SIGNOFF PASS and ``fde_top-eco`` SIGNOFF
OPEN on its listed goal alone (in that clone the lock check found no lock
to compare with, and read not applicable). Every own check and integration report
passed with its bad case, and the bench sweeps passed (the full sweep in
207 s). Its integration reports are byte for byte those committed, its ECO
partition DEF equals this run's, and its GDS files equal this run's record
by record but for the time stamps of the library and structure headers.

Own checks on the ECO databases
-------------------------------

``make signoff`` runs our checks with the ECO's databases, views and
patched RTL (``ECO_CHECK_VARS``). They were run on commit ``e6b1d5f``, and
each is also seen to fail on its bad input:

========================================  ==============================
check                                     r10 (ECO)
========================================  ==============================
floorplan check, partition and top        9 and 10 items, pass
flat setup, func, slow                    +0.673 ns
flat hold, func, fast                     +0.085 ns
flat hold, shift, fast                    +0.029 ns
core_clk insertion and skew               2.782 ns, 0.621 ns
rx_clk insertion and skew, worst link     1.514 ns, 0.184 ns
tx_clk skew across the partitions         0.361 ns
Gray buses, worst delay and spread        1.44 ns, 0.26 ns (slow)
scan shift through every chain            4 and 24 chains, pass
four-state simulation, equivalence        pass, pass at both levels
========================================  ==============================

The integration reports were written again from the ECO databases and this
release's sign-off runs (``make reports reports-bad`` with
``ECO_CHECK_VARS``, commit ``d470586``): pin order 4 items, Gray buses 34
at each corner, rx latency 18, clocks 12 and power 8, all passing, and each
bad input failing where it was made to. Against r09, the rx latency report
reads the workload's 177.05 ns, the partitions' rx_clk mean arrivals moved
by 8 ps (insertion and skew unchanged), and the power figures changed:
20.84 mW in the partition, 103.45 mW at the top, and static IR drop of
0.314% (VDD) and 0.309% (VSS) over both levels.

Bench sweeps
------------

``make bench-sweeps`` on commit ``e6b1d5f``, 13 minutes with both benches'
builds: the full reset sweep passes on the ECO RTL in all three parts (90
receive, 37 core and 103 transmit steps, seed 1, 227 s side by side);
``rtd-offset0`` passes, with ``RTD`` at 180, 200, 193 and 183 words where
the pins give 180.543, 200.473, 193.543 and 183.473; ``reset-sweep-bad``
finds the false stamp on the 1.0 RTL; and ``rtd-offset0-bad`` finds ``RTD``
one word low on the 1.0 RTL (179 against 180.543, 199 against 200.473).

Hand-off
--------

``make handoff handoff-check-bad`` on commit ``d470586`` (9 minutes)
delivers the ECO partition's database and views and the top's GDS with the
ECO partition. Each mode's SDC is written as plain SDC per corner from the
timed database, and checked by a fresh timer within 1 ps of the committed
constraints. The SPEF files are the nominal extraction and its maximum and
minimum RC corners (capacitance times 1.12 and 0.88, as sign-off times
them), each checked net by net. Both checks are seen to fail on their bad
inputs.

Open
----

* The top's bounding box: 8.72 mm2 against 8.2 (listed).
* Five surviving mutants of the partition, three of them flops whose reset
  was taken away (Verification, section "Open"), and four of the top's 20
  control mutants, among them ``u_link1.hop_valid_q`` with its reset taken
  away. They are not counted as caught. Both levels still meet sign-off's
  bars (85% and 70%).
