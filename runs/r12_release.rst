Release 2.0, the r11i arrangement
=================================

Release 2.0 lays both levels out again, from RTL that carries both fixes of
release 1.1, with the top in the 8.19 mm2 arrangement of trial r11i (run
record "Outline at 62%, fourth attempt"). No functional ECO is built: the
patches of release 1.1 are now in ``rtl/``, and the ECO stage stays for a
later change to a frozen database (``make eco`` with no patch in ``eco/``
stops with a message).

Changes
-------

* ``5bb8cde``: both patches of release 1.1 applied to ``rtl/`` (design
  review, rows 24 and 25). ``rtl/`` then equals the patched copy that the
  1.1 ECO built from the frozen RTL::

    $ git archive df5fb1c rtl | tar -x -C /tmp/p11/src
    $ for p in eco/rtd_stamp.patch eco/rx_align.patch; do patch -p1 -d /tmp/p11/src < $p; done
    $ diff -r rtl /tmp/p11/src/rtl && echo "diff -r: no difference"
    diff -r: no difference

  The partition's synthesis from it is byte for byte the netlist of the
  1.1 ECO's synthesis (``build/eco/fde_link/synth.v``), and the copy of
  ``rtl/`` with both fixes taken out again (``make bench-sweeps``) equals
  ``rtl/`` of ``4483553``.
* ``7fe8cea``: the top's settings take r11i's arrangement (box 2,605.44 x
  3,144.66 um, notch 987.36 x 1,512.96 um, ``u_link2`` and ``u_link3`` at
  x = 1,007.52 and 1,815.36 um, bank columns at x = 1,643.04 and 2,123.04
  um and rows at y = 30.24 and 765.76 um, the DFE pins in two groups at y
  = 400 and 1,530 um, wires over 700 um buffered at placement). The top's
  floorplan and grid DEF files are byte for byte those of trial r11i.
* ``6263b7c``, ``9604a68``: ``make signoff``, ``make release`` and CI run
  the sign-off command on ``fde_link`` and ``fde_top`` alone; the ECO
  levels' configurations of 1.1 are gone (they stay at ``4483553``), the
  top's configuration takes ``patience = 8``, and the bad cases of the bench
  sweeps run on the frozen RTL (``tests/cases/frozen_rtl``).
* ``8903e32`` and ``36de3b5``: two changes to the post-route ECO stage,
  below.

The post-route ECO stage
------------------------

The partition came out as the look-ahead of r11 had it: 0 router
violations, setup +1.169 ns and hold +0.090 ns in the flow. The top's
detailed routing took two calls: the router's own 20 rounds left 116
violations (Metal5 spacing over the upper bank row's south edge, among them
a clock net with its non-default spacing), and the routing repair's rounds
ended at 0, with setup +0.025 ns and hold +0.096 ns.

First, the ECO's functional pass then failed its own check. Its design
repair (slew and capacitance with 15% kept in hand) put 71 buffers on bank
read nets, and the legalizer placed one of them 330 um from where the
repair had put it, in the column, because the pair channel's rows were
full: setup fell to -0.418 ns once the router had drawn the nets. The pass
now takes up to two more rounds when its routed slack is under its margin,
each repairing setup on the routed wires to a margin of its own (0.10 ns at
the top, since at 0.02 ns a second round read -0.047 ns on the wires it
routed) and routing what it changed (``8903e32``).

Second, the first sign-off runs on that layout found two setup misses, and
slew and capacitance misses on the same kind of net, that the flow did not
see::

  fail output_setup/func/slow_1p08V_125C: -0.57933 ns (at least 0), u_link3/scan_out[1] to scan_out[13]
  fail setup/func/slow_1p08V_125C: -0.13386 ns (at least 0), dfe_ul_iq0[8] to u_dfe_port.g_uplink[0].sample[8]$_DFF_PP0_/D
  fail slew/func/slow_1p08V_125C: 3 pins over; worst output3870/A 2.869 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_dm_xbar.u_bank3.u_macro/B_DOUT[13] 64.91 fF (at most 64)

The flow read +0.571 and +0.130 ns on the two paths. The cause is the
extraction: on long wires the layout tool's extractor gives a third of the
resistance that OpenROAD's extractor gives with the same rules, and
OpenROAD's is the one that sign-off times (1,799 against 5,626 ohm on the
3 mm net that ``rebuffer7495`` drives towards ``scan_out[13]``). With
sign-off's own parasitics read into the flow's timer, the two paths read
-0.601 and -0.101 ns, as at sign-off. No buffer of placement's 700 um
bound is left on the 3 mm net: two inverters that a timing repair inserted
(``rebuffer7494``, ``rebuffer7495``) drive it, and the clock tree stage's
timing repair had removed 836 buffers before rebuffering.

The ECO's functional pass at the top now times and repairs on OpenROAD's
extraction of the layout as it stands, written from the stage's DEF by
``flow/parasitics.tcl`` and scaled to the RC corners as sign-off scales
them, before its first round and after each round's routing
(``36de3b5``). The partition keeps the layout tool's extraction: its flow
and sign-off slacks agree (+1.17 and +1.11 ns). At the top the pass
started from -0.632 ns, repaired 60 slew and 69 capacitance misses and
then setup in three rounds, and ended at +0.110 ns on OpenROAD's
extraction::

  ECO of fde_top

  pass     added  resized  removed  moved  rerouted
  func       449      395        0    101      5359
  shift      118        0        0      0       180

  mode   check corner    before     after
  func   setup slow      -0.632     0.142
  func   hold  fast       0.088     0.101
  shift  hold  fast       0.012     0.101

The "after" column is the last session's own extraction, which reads
later paths optimistically; sign-off's figures are below.

Two stages were run again by mistake at four threads in place of eight
(``make`` of the own checks, which saw the changed ECO script): the top's
floorplan, grid, placement, clock tree and global route DEF files, and the
partition's ECO and final DEF files, came out byte for byte as at eight
threads, and the routed top was kept.

Verdicts
--------

Each level was judged by a run that recorded its figures
(``runs/signoff.csv``) and by ``signoff run --release``, on the databases of
commit ``36de3b5``, the partition first, since the top takes the
partition's run (same GDS and RTL) for its power and as a black box::

  SIGNOFF PASS fde_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

Both release runs read SIGNOFF PASS, the top's bounding box among its
goals (8.193 mm2 against 8.2). The partition's release run was made twice:
the first (48 minutes) passed too, but the partition's GDS was then written
again from the same DEF, with new time stamps, so the top no longer took
that run as its partition's; the second (76 minutes, beside CI and the DRC
run) is the one quoted. The top's first record run (before the fix of
``36de3b5``) is the one quoted under "The post-route ECO stage"; its record
was made again on the final databases.

Before and after
----------------

The 1.1 column is run r10's release runs of the ECO levels; the 2.0 column
is this run's release runs, on commit ``36de3b5``.

=======================================  ===================  ===================  ===================  ===================
figure                                   fde_link 1.1         fde_link 2.0         fde_top 1.1          fde_top 2.0
=======================================  ===================  ===================  ===================  ===================
cells synthesized                        23,349 (ECO)         23,349               6,188                6,188
cells placed                             32,138               32,186               13,394               17,209
bounding box                             1.174 mm2            1.174 mm2            8.723 mm2            8.193 mm2
L, notch share                           .                    .                    6.99 mm2, 19.9%      6.699 mm2, 18.2%
rows used at placement                   63.0%                62.9%                23.2%                37.6%
setup slack, func, slow                  +0.984 ns            +1.112 ns            +0.708 ns            +0.160 ns
setup slack, func, fast                  .                    +2.138 ns            .                    +2.244 ns
hold slack, func, fast                   +0.070 ns            +0.096 ns            +0.127 ns            +0.101 ns
hold slack, shift, fast                  +0.089 ns            +0.096 ns            +0.103 ns            +0.101 ns
core_clk skew, own registers             .                    0.777 ns             .                    0.685 ns
workload power                           20.84 mW             20.66 mW             103.45 mW            105.28 mW
static IR drop, worst rail               0.083%               0.067%               0.260%               0.413%
router violations, DRC, LVS, antennas    0, clean, clean, 0   0, clean, clean, 0   0, clean, clean, 0   0, clean, clean, 0
bench runs passing, RTL                  9 of 9               9 of 9               9 of 9               9 of 9
rx latency, bench ``test=workload``      177.05 ns            177.05 ns            177.05 ns            177.05 ns
DFE rate, link word rate                 245.76 Msps, 100%    245.76 Msps, 100%    245.76 Msps, 100%    245.76 Msps, 100%
mutants caught, all / control            26 of 30 / 19 of 20  26 of 30 / 19 of 20  30 of 30 / 16 of 20  30 of 30 / 16 of 20
line and branch coverage                 99.8% / 99.0%        99.8% / 99.0%        99.4% / 98.6%        99.4% / 98.6%
=======================================  ===================  ===================  ===================  ===================

The 1.1 partition's setup and hold are those of its release run of r10,
the ECO level; the 2.0 partition's come from its own layout of the same
netlist. The top's setup slack falls from +0.708 to +0.160 ns: its worst
paths are now the bank reads into the pair channels and the long wires of
the narrower elbow, timed on OpenROAD's extraction. Its placed cells rise
by 3,815, most of them buffers for long wires (placement's 700 um bound,
and the ECO's 449) and hold buffers. The worst paths of each level are in
``build/signoff/NAME/timing/MODE/CORNER/`` of the release runs; the worst
of each are::

  fde_link  setup func slow   +1.112 ns  cfg_req -> u_cfg_gate.u_cell
  fde_link  hold  func fast   +0.096 ns  u_dl.u_frame.iq_data[4] -> u_dl.u_buf.u_sram.u_macro
  fde_link  hold  shift fast  +0.096 ns  the same path
  fde_top   setup func slow   +0.160 ns  u_dm_xbar.u_bank6.u_macro -> u_dm_xbar.g_pair[1].sample[0]
  fde_top   hold  func fast   +0.101 ns  u_hop_switch.g_link[1].valid -> u_hop_switch.g_link[1].g_entry[1].stored[31]
  fde_top   hold  shift fast  +0.101 ns  the same path

Own checks
----------

On the 2.0 databases, commit ``36de3b5``, each also seen to fail on its bad
input (``make -k`` of the floorplan, flat timing, clock, scan, four-state
and equivalence checks with their bad cases, 5 minutes at four threads):

========================================  ==========================  ==========================
check                                     r10 (1.1)                   r12 (2.0)
========================================  ==========================  ==========================
floorplan check, partition                9 items, pass               9 items, pass
floorplan check, top                      10 items, pass (1.0 L)      11 items pass, 2 listed
flat setup, func, slow                    +0.673 ns                   +0.142 ns
flat hold, func, fast                     +0.085 ns                   +0.101 ns
flat hold, shift, fast                    +0.029 ns                   +0.020 ns
core_clk insertion and skew               2.782 ns, 0.621 ns          2.941 ns, 0.696 ns
rx_clk insertion and skew, worst link     1.514 ns, 0.184 ns          1.437 ns, 0.196 ns
tx_clk skew across the partitions         0.361 ns                    0.422 ns
Gray buses, worst delay and spread        1.44 ns, 0.26 ns (slow)     1.37 ns, 0.16 ns (slow)
scan shift through every chain            4 and 24 chains, pass       4 and 24 chains, pass
four-state simulation, equivalence        pass, pass at both levels   pass, pass at both levels
========================================  ==========================  ==========================

The floorplan check lists two items, as ``signoff/pending`` does: the top's
rows at 37.6% (185,533 um2 of cells on 492,998 um2 of rows) against the
57 to 65% band, and its L of 6.699 mm2 against 6.501 mm2 for the 62%
outline of its own macros and channels. The flat timing reads the layout
tool's extraction at the top, like the flow.

The integration reports were written again from the 2.0 databases and the
release runs above (``make reports reports-bad``, on ``36de3b5`` and again
at ``b895a2e``, which adds to each report a line naming its commit, the
final DEF files by SHA-256 and the sign-off runs it read): pin
order 4 items, Gray buses 34 at each corner, rx latency 18, clocks 12 and
power 8, all passing, and each bad input failing where it was made to. The
power report gives 20.66 mW in each partition and 105.3 mW at the top on
the workload, and static IR drop of 0.467% (VDD) and 0.291% (VSS) over both
levels, against 3% per rail; the top's own share is 0.413% and 0.224%
against its 1.0%.

Hand-off
--------

``make handoff handoff-check-bad`` on the 2.0 databases (commit
``36de3b5``, with documents changed beside it, which the manifest names;
26 minutes at four threads beside the other runs) delivers both levels'
databases, GDS, LEF, Liberty per corner, netlists with and without supplies,
SPEF at the nominal and the two RC corners, and plain SDC per mode and
corner. Each SDC file was checked by a fresh timer within 1 ps of the
committed constraints (96 items passed), each SPEF file net by net against
its corner's factor (1.12 and 0.88 on every net of 0.001 pF or more), and
both checks failed on their bad inputs.

Bench sweeps
------------

``make bench-sweeps`` on commit ``6263b7c`` (22 minutes with both benches'
builds, beside the flow): the full reset sweep passes on the 2.0 RTL in all
three parts (90 receive, 37 core and 103 transmit steps, seed 1, 236 s side
by side); ``rtd-offset0`` passes, with ``RTD`` at 180, 200, 193 and 183
words where the pins give 180.543, 200.473, 193.543 and 183.473;
``reset-sweep-bad`` finds the false stamp on the frozen RTL of 1.0 and 1.1
(``rtl/`` with both fixes taken out again); and ``rtd-offset0-bad`` finds
``RTD`` one word low there (179 against 180.543, 199 against 200.473).

The top's full DRC deck with the partitions drawn in
----------------------------------------------------

The layout changed, so the 1.1 result no longer covers it. The top's full
deck, extra rules included, with the partitions drawn in, ran on the 2.0
GDS from 11:40 to 15:51 UTC (``signoff run signoff/fde_top.toml -j 4 --only
drc`` in a worktree of ``36de3b5`` whose build folder held the 2.0
databases and no run of the partition, so that sign-off drew the
partitions in; ``patience = 8``). The release runs, CI, the hand-off and
the clean checkout ran beside it, on other cores (the deck's four
processes on four cores of their own for most of the run). It ran to the
end in 4 h 11 min and found nothing::

  PASS  drc          3 of 3 items passed, 15057 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

All 862 rules of its nine decks gave no marker. ``extra0`` was again the
last deck to end; the others had ended by 15:24. The SRAMs stay the kit's
black boxes and density was not checked, as in every DRC run of the
project. An earlier start on the first 2.0 GDS was stopped when that layout was
replaced. The release DRC runs of both levels used the kit's deck without
its extra rules, which a release of over 10,000 cells leaves out, the top
with the partitions (passed in their own run) and the SRAMs as black
boxes.

Sign-off does not see antenna ratios on nets that cross a hardened block's
edge, and the kit's antenna deck passes most of them. The stricter copy of
that deck which the sign-off command's notes give for this kit was run by
hand on the 2.0 top's GDS with the partitions drawn in (KLayout, one
thread, 45 minutes beside the other runs): no marker, as in 1.1. It is a
look, not one of the project's checks, and was not seen to fail on a bad
input.

Clean checkout and CI
---------------------

``make signoff`` was started at 11:38 UTC in a fresh clone of ``36de3b5``
(eight threads, cores 0 to 5). It was paused from 12:55 to 14:03 UTC so
that the release runs could have its cores. It rebuilt both levels as this
run did: every DEF file it wrote, up to the final DEF of each level, is byte
for byte this run's (final DEF SHA-256 ``b7dec4935e20...`` for the
partition and ``7fbbf281b3f2...`` for the top), and its top ECO report is
this run's. Its sign-off runs (no ``--release``) read::

  SIGNOFF FAIL fde_link (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF FAIL fde_top (not signed off): 28 passed; failed: levels, record; not applicable: lock, frozen, rebuilt, faults

The record check compares each run's figures with ``runs/signoff.csv`` of
the checkout, and at ``36de3b5`` that file still held the 1.1 figures (rx
latency 161.09 ns, a box of 8.723 mm2), since the 2.0 record runs were
committed after it, in ``1d2b840``; the top's ``levels`` fails because the
partition's run reads FAIL. Every other group passed, and the figures equal
the release runs': partition setup +1.1116 ns, hold +0.0956 ns, 20.658 mW;
top setup +0.15976 ns, hold +0.10085 ns, 105.28 mW, box 8.1932 mm2, rx
latency 177.05 ns. The lock check found no locked copies in that clone and
read not applicable. The release is therefore ``abcfcaf``, the design
files of ``36de3b5`` with the record of its runs; a clean checkout of
``abcfcaf`` was not run in this session.

The rest of that ``make signoff`` passed: the floorplan, flat timing,
clock, scan, four-state and equivalence checks with their bad cases, the
five integration reports with theirs (each equal to the committed report
but for the source line that ``b895a2e`` added), and the bench sweeps (the
full reset sweep in 195 s). ``make`` ended with exit 2, from the two
sign-off runs alone, 261 minutes after its start, of which it stood paused
for 68 minutes and shared the machine for the rest.

CI (``bash .ci/run``) was started at 11:58 UTC in another fresh clone of
``36de3b5`` with an empty ``HOME``, on five cores beside the release runs,
the DRC run and the clean checkout. It ran to the end with exit 0 in 161
minutes, far over its 30-minute aim: the top's scan and equivalence checks
read its final netlist, so CI runs the post-route ECO, whose three rounds
at the top now take about 45 minutes on their own, and this run shared the
machine (load 11 to 16 on 15 cores) with the release runs, the DRC run and
the clean checkout. A run on a quiet machine was not made.

Open
----

* The top's rows at 37.6% against the 62% target and its L of 6.699 mm2
  against 6.501 mm2 for its 62% outline, after four attempts (run record
  r11), listed in ``signoff/pending``.
* The clean checkout's ``make signoff`` failed sign-off's record check on
  the figures of 1.1 that its ``runs/signoff.csv`` held (above).
* The layout tool's extraction reads long wires at a third of the
  resistance of OpenROAD's. Only the top's post-route ECO times on
  OpenROAD's extraction; placement, the clock tree and routing, and the
  partition, time on the layout tool's.
* The pair channels' rows are full where the bank read registers stand,
  so a buffer that a repair adds there is legalized up to 330 um away; the
  ECO's rounds repair what that costs, at the price of more rounds.
* The lane channels keep less than a fifth of their tracks spare (design
  review row 31), and the surviving mutants of both levels
  (``doc/verification.rst``, Open) stay as in 1.1.
