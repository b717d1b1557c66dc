Release 2.2, the hop delay fixed across starts
==============================================

Release 2.2 lays both levels out again, in the r11i arrangement of 2.0 and
2.1, from RTL that completes item 3 of the defect list that release 2.1
mended in part (design review, row 37): the hop delay now stays the same
across starts of the destination's count. The partition boundary gains
three hop label bits each way, so both levels were built anew from
synthesis; no ECO of the 2.1 databases was attempted. The functional ECO
scripts of release 1.1 stay in ``flow/eco/`` and run at commit
``4483553`` (README, Releases).

Changes
-------

* ``5e297ba``: each link labels its received basic frames on the core
  count from ``RX_DESKEW`` (``rx_buf``), the label rides with each sample
  to the hop read and across the boundary (``dl_rd_hop_frame``,
  ``hop_in_frame``), and a hop-fed context reads its first slot in the
  mapper's basic frame that the label of the sample completing its count
  sets (``tx_map``, ``link_ul``, ``tx_ctx``). Labels of five bits.
* ``a16df8f``: labels of three bits, modulo 8, since the read frame always
  lies 1 to 5 basic frames ahead (below).
* ``16f93b1``: ``test=uplink_start`` always runs its second bring-up, and
  ``bench-hop-bringup`` leaves ``signoff/pending``.
* ``e98a4c9``: the label pins last on the partition's core side, and a
  design-rule check after each round of the post-route ECO (below).
* ``8043793``: interface, plan, review table, test plan, integration notes.

Where the first read falls
--------------------------

A probe outside the tree timed each hop-fed context from the sample that
completed its count to its first read: 3.0 to 3.6 basic frames in all 20
start phases of ``test=uplink_start`` (with ``TX_FILL`` of 151, labels of
five bits), and 1.3 to 2.0 in ``test=contexts``, whose hops run after a
pulse off the core count has aligned transmit timing alone and so take
the fallback of two basic frames. The plan's estimate for any register
setting is 1 to 5 (plan, Hop forwarding). The rings held at most
``DELAY`` plus three containers: 18 of 32 entries at ``DELAY`` 15 (one
slot) and 42 of 128 at ``DELAY`` 21 (seven slots). A second probe printed
the transmit basic frame of each hop sample against the source's received
one for ``test=uplink_start`` at seed 1: the seven-slot hop and the
one-slot hop into link 2 left in the basic frame that the Interface's
formula gives, modulo 8, in all 210 and 127 containers through both
bring-ups.

Layout
------

The partition synthesized to 25,645 cells (24,317 in 2.1; the label path
and each uplink context's read frame and count compare) and fills 66.8% of
its rows at placement, above the band of 57 to 65% (64.7% in 2.1). The
specification's 1.19 mm2 limit on the partition's box would take the rows
only to about 65.9%, so the miss is listed in ``signoff/pending`` and no
larger box was tried. The top's own logic synthesized to 6,685 cells
(6,434; the label bits of the pair registers and the hop queues). Both
exceed the first-synthesis estimates of the plan (25,400 and 6,300), which
the plan now corrects to 25,600 and 6,700.

The first layout of the top failed global routing (GRT-0116): 1,462 nets
had to cross the bank field's north edge against 1,193 tracks, and the
router found 4,506 tracks over 115%, where the same flow on the RTL of
2.1 (``55a620f``, run again beside it) routed with no warning. With labels
of three bits it failed again (1,455 nets, 8,324 tracks over). The label
pins had sorted among the ``dl_*`` and ``hop_*`` pins of the partition's
core side, which moved every later pin by an odd count and so swapped
Metal3 and Metal5 for about 80 of them; the abstract showed 171 of 418
older pins changed. With the label pins last and every older pin at its
old place and layer, the top routed globally with warnings (5,199 tracks
over 115%) and detailed routing converged to no violation.

The top's functional ECO then left ``u_dm_xbar.u_bank5.u_macro/A_ADDR[7]``
at 0.83 ns against its 0.60 ns slew limit at the slow corner (sign-off's
electrical check, six corner and mode items). The design repair had put a
buffer for it that the legalizer moved 1 mm away, into the strip above
the banks, because the pair channel's rows were full, and nothing checked
the design rules on that round's routed wires. A functional round now
counts the pins over their slew or capacitance limit on its routed wires
and takes another round with the design repair if there are any. In the
top's ECO, round 2 mended the bank pin and round 3 a capacitance miss of
a buffer that round 2 had added::

  fde_link  func   round 1: 0 added, 2 resized              setup slow +1.224   hold fast +0.045
  fde_top   func   round 1: 109 added, 152 resized          setup +0.041
                   round 2: 25 added, 19 resized (design)
                   round 3: 4 added, 3 resized (design)     setup +0.040

The last flow run, from the partition's post-route ECO to both GDS files,
took about 15 minutes at eight threads, 8 of them in the top's detailed
routing (3,893 violations after its fifth pass, none at the end); r13's
whole flow of both levels took about seven.

Bench
-----

All twelve runs pass on the RTL (``make -f tb/bench.mk bench``) and in
the sign-off runs, ``test=uplink_start`` now with its second bring-up. The
hop sweep (``make -f tb/bench.mk hop-bringup``, 20 start phases 70 ns
apart) moves no hop delay (r13: 13 of 20). ``make bench-sweeps`` passes:
the full reset sweep in all three parts (90 receive, 37 core and 103
transmit steps, 131 s side by side), ``rtd-offset0`` (``RTD`` 180, 200,
193 and 183 words where the pins give 180.543, 200.473, 193.543 and
183.473), ``mends-bad`` shows all six faults on the RTL of 2.0 with the
simulated route (``2_mends.patch`` written again, now with the labels),
and the frozen RTL's bad cases fail as before.

In the release run itself ``mends-bad`` failed at first: on the RTL of 2.0
the new frame check of ``test=uplink_start`` reported every hop container
and used up the run's error limit of 100 before the re-enable case, so
"hop delay into link ... moved" never appeared. ``01e5c27`` makes the first
miss of each context an error and counts the rest, and adds the check's own
message to the faults that ``mends-bad`` asks for; on the RTL of 2.0 the
check then missed all 290, 132 and 218 containers of its three hops, and
all seven faults appear::

  samples left -362.3 to -354.9 ns off DELAY 4 basic frames plus TX_FILL 220 words
  hop delay into link 1 context 2 moved after the destination was enabled again
  link 1 hop context 2 sent the container of basic frame 0 of link 0 in transmit basic frame 12, where the registers give 2, modulo 8
  link 0 was not released within 3000 ns, LINK_STATUS 004e520b
  link 1 LINK_STATUS is 00000008 after rx_rst1_n fell 0.25 ns before a core_clk edge
  link 0 control word Z.64 is 00000000, expected 00000001 (HFN 1)
  link 0 RTD reads 80000000 at the fourth core_clk edge after tx_rst_n fell

The change touches no verdict of a passing run, so the sign-off runs on
the bench of ``7132be9`` stand.

The twelve runs took about 43 s in all on the bench of ``7132be9``
(``make -f tb/bench.mk bench``), against the 40 s that sign-off asks for.

Verdicts
--------

Each level was judged by a run that recorded its figures
(``runs/signoff.csv``) and by ``signoff run --release``, on the databases
built from the design files of ``7132be9``, the partition first::

  SIGNOFF PASS fde_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS fde_top: 31 passed; not applicable: frozen, rebuilt, faults

A first release run of the partition, on the bench of ``e98a4c9``, failed
its mutant bar: 24 of 30 caught (80% against 85%), the survivors including
the label's phase compare in ``rx_buf`` and the read start of uplink
context 11. It was stopped, the bench of ``7132be9`` judges each hop
container's transmit basic frame and feeds context 11, and both levels'
record and release runs were made again from the start on it. The
partition's survivors are now::

  rtl/tx_map.sv:99    run stuck at 1 in 'run && headroom != '0'
  rtl/link_ul.sv:163  dfe_in_take never reset
  rtl/rx_buf.sv:243   tmg_hf inverted in 'tmg_hf || waiting' (count gate enable)
  rtl/tx_ctx.sv:299   reading_q's set value stuck at 1
  control: tx_ctx drain stuck at 0, rx_ctx at_first compare inverted,
           dl_wr_en never reset, a FIFO entry's clock gate stuck at 1

and the top's::

  rtl/link_ul.sv:119  bit 0 of the constant in 'frame_now + 2' (the fallback read frame)
  control: tx_ctx reading_q never reset, an 8b/10b decoder compare,
           rx_ctx read_slot bit 4 (twice), u_link1.hop_valid_q never reset

The fallback read frame is used only while transmit timing is off the
core count, where no run judges a hop's delay beyond its spread.

Before and after
----------------

The 2.1 column is run r13's release runs (commit ``48c55ee``); the 2.2
column is this run's.

=======================================  ===================  ===================  ===================  ===================
figure                                   fde_link 2.1         fde_link 2.2         fde_top 2.1          fde_top 2.2
=======================================  ===================  ===================  ===================  ===================
cells synthesized                        24,317               25,645               6,434                6,685
cells placed                             33,389               34,729               15,246               15,256
bounding box                             1.174 mm2            1.174 mm2            8.193 mm2            8.193 mm2
rows used at placement                   64.7%                66.8%                38.3%                39.4%
setup slack, func, slow                  +1.077 ns            +1.230 ns            +0.307 ns            +0.059 ns
setup slack, func, fast                  +2.159 ns            +2.201 ns            +2.237 ns            +2.390 ns
hold slack, func, fast                   +0.091 ns            +0.070 ns            +0.116 ns            +0.122 ns
hold slack, shift, fast                  +0.091 ns            +0.081 ns            +0.036 ns            +0.073 ns
workload power                           21.28 mW             21.77 mW             106.58 mW            108.35 mW
static IR drop, worst rail               0.082%               0.070%               0.449%               0.439%
router violations, DRC, LVS, antennas    0, clean, clean, 0   0, clean, clean, 0   0, clean, clean, 0   0, clean, clean, 0
bench runs passing, RTL                  12 of 12             12 of 12             12 of 12             12 of 12
rx latency, bench ``test=workload``      177.05 ns            177.05 ns            177.05 ns            177.05 ns
mutants caught, all / control            26 of 30 / 16 of 20  26 of 30 / 16 of 20  30 of 30 / 16 of 20  29 of 30 / 15 of 20
line and branch coverage                 100% / 99.3%         100% / 99.3%         99.6% / 98.8%        99.6% / 98.9%
=======================================  ===================  ===================  ===================  ===================

The top's setup slack falls from +0.307 to +0.059 ns at the slow corner,
with the same arrangement and more congestion across the bank field; its
worst path was not looked into beyond the sign-off report.

Own checks
----------

On the same databases (``make -k`` of the floorplan, flat timing, clock,
Gray-bus, scan, four-state and equivalence checks with their bad cases),
each bad input failing where it was made to:

========================================  ==========================  ==========================
check                                     r13 (2.1)                   r14 (2.2)
========================================  ==========================  ==========================
floorplan check, partition                9 items, pass               8 items pass, 1 listed
floorplan check, top                      11 items pass, 2 listed     11 items pass, 2 listed
flat setup, func, slow                    +0.406 ns                   +0.509 ns
flat hold, func, fast                     +0.098 ns                   +0.072 ns
flat hold, shift, slow / fast             +0.188 / +0.033 ns          +0.246 / -0.034 ns (listed)
core_clk insertion and skew               2.739 ns, 0.700 ns          2.901 ns, 0.720 ns
rx_clk insertion and skew, worst link     1.503 ns, 0.189 ns          1.422 ns, 0.255 ns
tx_clk skew across the partitions         0.323 ns                    0.258 ns
Gray buses, worst delay and spread        1.41 ns, 0.20 ns (slow)     1.50 ns, 0.18 ns (slow)
scan shift through every chain            4 and 24 chains, pass       4 and 24 chains, pass
four-state simulation, equivalence        pass, pass at both levels   pass, pass at both levels
========================================  ==========================  ==========================

The partition's utilization and the flat shift hold failed in the release
run and were then listed in ``signoff/pending`` (``floorplan-fde_link-
utilization``, ``flat-hold-shift-fast``). The flat shift-mode miss is
-0.034 ns at ``u_link0/u_ul.u_buf.u_wptr_sync.meta[5]/D``, a core-to-tx
path inside the partition; the partition alone keeps +0.081 ns there, so
flat timing takes 0.115 ns of it where r13 took 0.058 ns. No fix was laid
out: the top's scan tree and the partition's shift-mode hold margin are
the places to look.

The power report gives 21.77 mW in each partition and 108.3 mW at the top
on the workload, and static IR drop of 0.502% (VDD) and 0.291% (VSS) over
both levels against 3% per rail; the top's own share is 0.439% and 0.221%
against its 1.0%.

The integration reports were written again from these databases and the
release runs (``make reports``, ``a3afb80``): 110 items passed. ``make
handoff handoff-check-bad`` delivered both levels' views with 96 items
passing and both checks failing on their bad inputs.

CI
--

From a fresh clone of ``bf4dd8b`` with an empty ``HOME``, in two parts.
``bash .ci/run`` under ``env -i`` (only ``PATH``, ``PDK_ROOT`` and
``HOME`` set, on seven cores beside the release run) passed the bench,
coverage and mutant checks of both levels (bench 832 and 747 s, mutants
1,692 and 1,877 s) and then stopped at the partition's floorplan: the flow
reads ``FLOW_HOME`` from the machine's environment, which ``env -i``
removed (exit 2 after 3,577 s). The remaining CI targets (``tools-present
ci-layout check-floorplan-bad check-floorplan ci-early four-state
four-state-bad scan-sim scan-sim-bad equiv-final equiv-final-bad``) then
ran in the same clone with the machine's environment and an empty
``HOME``: exit 0 in 818 s, the floorplan checks with their three listed
items, and both levels' routed DEF files byte for byte as in the
release's build (``fde_link`` 939a56729df8, ``fde_top`` 1cf215ee8449).

Not run
-------

* The kit's full DRC deck with its extra rules, with the partitions drawn
  in, and the stricter antenna deck were not run on the 2.2 GDS.
* A clean checkout of the release commit was not run.
* A single ``bash .ci/run`` of this release, from start to end.
