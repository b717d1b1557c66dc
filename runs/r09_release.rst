Release 1.1, first ECO
======================

This run judged the ECO with its first patch alone, for the false
round-trip stamp (design review, row 24). Release 1.1 as tagged carries a
second patch, for ``RTD`` at bit offset 0 (row 25), and is run r10.

Release 1.1 is the release 1.0 layout (r08, commit ``5afe674``, tag
``v1.0``) with a functional ECO of the link partition, the reset cases that
the 1.0 bench left out, and corrected hand-off views. The 1.0 RTL, scripts
and databases are unchanged, and ``make`` still rebuilds them. The ECO is
the patch ``eco/rtd_stamp.patch``, which ``make`` applies to a copy of the
RTL, and a scripted edit of the routed partition database (``make eco``):
the patched RTL synthesized, the fan-in cones of the changed registers
taken into the database by name, dead gates removed, only the new cells
legalized, incremental global and detailed routing, fill, and the
release's repair and finish stages. The top keeps its own routed database
and takes the ECO partition's GDS and views.

Each level was judged by a run that recorded its figures
(``runs/signoff.csv``) and then by ``signoff run --release``, the partition
first, on commit ``415861d``, whose ECO databases ``make`` finds up to
date (built in this run's first steps, and judged by an earlier release run
of the partition on commit ``173b283`` with the eight-run bench, which also
passed).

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
cells synthesized                        23,354                 23,450                 6,188                  6,188
cells placed                             32,124                 32,142                 13,394                 13,394
ECO cells added, removed                 .                      40, 22                 .                      .
ECO cells resized, moved                 .                      0, 0                   .                      .
ECO nets rerouted                        .                      96                     .                      .
setup slack, worst mode and corner       +0.984 ns              +0.984 ns              +0.708 ns              +0.708 ns
hold slack, func, fast                   +0.070 ns              +0.070 ns              +0.127 ns              +0.127 ns
hold slack, shift, fast                  +0.082 ns              +0.082 ns              +0.103 ns              +0.103 ns
workload power                           20.74 mW               20.74 mW               103.07 mW              103.10 mW
static IR drop, worst rail               0.083%                 0.083%                 0.259%                 0.260%
router violations, DRC, LVS              0, clean, clean        0, clean, clean        0, clean, clean        0, clean, clean
bench runs passing, RTL                  8 of 8                 9 of 9                 8 of 8                 9 of 9
mutants caught, all / control            26 of 30 / 19 of 20    26 of 30 / 19 of 20    30 of 30 / 16 of 20    30 of 30 / 16 of 20
line and branch coverage                 99.8% / 99.0%          99.8% / 99.0%          99.4% / 98.5%          99.4% / 98.6%
bounding box                             1.174 mm2              1.174 mm2              8.723 mm2              8.723 mm2
=======================================  =====================  =====================  =====================  =====================

The 1.0 bench had eight runs; in 1.1 the sample of the reset sweep is the
ninth, and ``test=tx_phase`` resets each link's receive side with its
``RTD`` receive toggle at 1. On the 1.0 RTL both fail on the false stamp
(design review, row 24), and ``signoff/pending`` lists them for the 1.0
configurations; a bench-only run of ``fde_link`` on this commit read
SIGNOFF PARTIAL with its bench OPEN on those two rows alone.

The partition's ``[frozen]`` table held ports, pins, pin order, outline,
placement and clock tree against the 1.0 database, with the ECO's own cells
and the removed ones as its only exceptions, and Via4, Metal5, TopVia1 and
TopMetal1 unchanged; its 11 items passed. The ECO netlist was proved equal to the patched RTL by
sign-off's equivalence and RTL checks, and by our own equivalence check.

Both release DRC runs used the kit's deck without its extra rules, which a
release of over 10,000 cells leaves out. The full deck ran on the top's
1.1 GDS in a run of its own (``signoff run signoff/fde_top_eco.toml --only
drc``, commit ``415861d``): 862 rules, 0 violations, in 17 minutes, with
the partitions and the SRAMs as black boxes and density not checked.

Own checks on the ECO databases
-------------------------------

``make signoff`` runs our checks with the ECO's databases, views and
patched RTL (``ECO_CHECK_VARS``). They were run on commit ``173b283``, on
the same databases as this release, and each is also seen to fail on its
bad input:

========================================  ==============================
check                                     r09 (ECO)
========================================  ==============================
flat setup, func, slow                    +0.673 ns
flat hold, func, fast                     +0.085 ns
flat hold, shift, fast                    +0.029 ns
core_clk insertion and skew               2.782 ns, 0.621 ns
rx_clk insertion and skew, worst link     1.514 ns, 0.184 ns
tx_clk skew across the partitions         0.361 ns
Gray buses, worst delay and spread        within 6.0 ns and 1.0 ns at
                                          both corners
scan shift through every chain            24 chains, pass
four-state simulation, equivalence        pass, pass at both levels
========================================  ==============================

The integration reports were written again from the ECO databases and this
release's sign-off runs (``make reports reports-bad`` with
``ECO_CHECK_VARS``, commit ``415861d``): pin order 4 items, Gray buses 34
at each corner, rx latency 18, clocks 12 and power 8, all passing, and each
bad input failing where it was made to. Only the partitions' tx_clk
arrivals (by up to 1 ps) and the power figures changed: 103.10 mW at the
top, and static IR drop of 0.314% (VDD) and 0.308% (VSS) over both levels.

Bench sweeps
------------

``make bench-sweeps`` on commit ``0058a0c``: the full reset sweep passes on
the ECO RTL in all three parts (90 receive, 37 core and 103 transmit steps,
seed 1, 260 s side by side); ``rtd-offset0`` reports PENDING (row 25,
listed); and ``reset-sweep-bad`` finds the false stamp on the 1.0 RTL, and
fails as it should when given the ECO RTL ("reset sweep passed the release
RTL"). The sweep first failed on three faults of the bench, each fixed
before it passed (Verification, section "Reset sweep").

Hand-off
--------

``make handoff`` delivers the ECO partition's database and views and the
top's GDS with the ECO partition. Each mode's SDC is written as plain SDC
per corner from the timed database, and checked by a fresh timer within
1 ps of the committed constraints. The SPEF files are the nominal
extraction and its maximum and minimum RC corners (capacitance times 1.12
and 0.88, as sign-off times them), each checked net by net. Both checks are
seen to fail on their bad inputs (``make handoff-check-bad``).

Open
----

* The top's bounding box: 8.72 mm2 against 8.2 (listed).
* Design review row 25: ``RTD`` reads 1.5 words low with the comma at bit
  offset 0, on the 1.0 and the ECO RTL (listed as ``bench-rtd-offset0``).
  Its fix changes the aligner's whole data path or the stamp's crossing,
  beyond this ECO.
* Five surviving mutants of the partition, three of them flops whose reset
  was taken away (Verification, section "Open"), and four of the top's 20
  control mutants, among them ``u_link1.hop_valid_q`` with its reset taken
  away, which the sweep's sample did not catch either. They are not counted
  as caught. Both levels still meet sign-off's bars (85% and 70%).
