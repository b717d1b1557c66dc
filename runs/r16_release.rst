Release 2.3, hop labels on transmit timing
==========================================

Release 2.3 lays both levels out again from RTL that keeps a hop's delay
fixed after a ``TMG_CTRL`` re-arm and after a transmit alignment off the
core count (design review, row 41), with the partition's rows and the flat
shift-mode hold of run r15. The partition boundary gains nine inputs, so
both levels were built anew from synthesis.

The fault
---------

A released link labelled its received basic frames on the core count as it
stood at the release. A re-arm moves the core count and transmit timing to
a new pulse while the links stay released, so the labels no longer paired
with the mappers' count. Where the paired frame fell 0, 6 or 7 basic frames
ahead, ``link_ul`` started the reads two basic frames after the arrival of
the completing sample, an arrival rule, and the delay moved at later
starts. Where it fell one basic frame too early, the mapper read a slot
before the source's next read group had brought its sample, and the
context underflowed at every start. A pulse that aligns transmit timing
alone (after ``tx_rst_n`` alone, or the first pulse after ``core_rst_n``
alone) did the same. ``test=hop_rearm`` (``b97e2fd``) shows all three on
the RTL of 2.2:

====  ==========================================================  ===========================
part  on the RTL of 2.2                                           on the RTL of 2.3
====  ==========================================================  ===========================
1a    3,032.1 ns after the re-arm, 1,990.5 ns after the source    2,511.3 ns at all 6 enables
      was enabled again (-64 words), at 4 of 6 enables
1b    3,585.5 ns, then 3,325.1 ns (-16 words), at 6 of 6          3,845.9 ns at all 6 enables
2     192 of 288 samples after the restart, underflow events      288 of 288 and 117 of 117,
                                                                  no underflow
3     1,990.5 ns, then 2,250.9 ns (+16 words), at 4 of 6          2,511.3 ns at all 6 enables
====  ==========================================================  ===========================

The offsets of parts 1b and 2 are 6,378 and 4,058 core cycles after a
strobe, against 6,382 and 4,064 in the first report of the fault, because
the bench counts strobes from another edge; no one way of counting makes
all three reported offsets fail (test plan, "Hop delay after a re-arm").

The mend
--------

``abdb506`` handles both moves at the labels (plan, Hop forwarding). A
link keeps its phase count running while released and, at a strobe where
the core count aligns again (``hf_align``), takes the count's phase off its
labels, whole basic frames and remainder. ``frame_timing`` keeps the core
count's place in 1/32 basic frame beside its count of thirds, and
``tx_timing`` answers every frame event with its word count and whether it
aligned. From an aligning answer the top sets the place of transmit timing
on the core count (``tx_offset``), and each link gives its labels to the
hop path less that offset. The read frame in ``link_ul`` is the paired
label alone, without the start two basic frames on. The partition
synthesized to 25,934 cells at normal effort (25,645 in 2.2) and the top's
own logic to 6,920 (6,685).

Layout
------

Synthesis at high effort (``5dc8be1``, r15) maps the partition into
25,212 cells and 500,670 um2. With the rows of r15 (core on the die's west,
south and east edges) and the SRAM halo at 5 um over the pins, the rows
held the cells at 65.1%. The SRAMs are 136.97 um tall, so the row over
their top edge is cut anyway, and a halo of 2.5 um ends inside it: one row
more over both SRAMs, 968,224 um2 of rows and 64.8% (``f2c06fa``). A row
along the north side to the die's edge, except under the SerDes pins, also
gave 64.9% and routed in the partition (``9f33747``), but its rail and via
stacks would reach out of the die as the south row's did in r15, so the
merge left it out. The bad floorplan case put its flop 4.25 um over the
SRAM and passed the smaller halo, so it now sits 1.25 um over it
(``72a0bf3``).

The partition routed with no router violation, setup +0.918 ns and hold
+0.101 ns at the fast corner after the ECO. The top at the placement
density of 2.2 (0.62) took 781 hold buffers at global routing, against
248 in r15, and detailed routing gave up after two rounds at 81,711
violations, most of them in the strip beside the south-west partitions'
core pins where lane 0 turns north (x 1,500 to 1,650 um, y 200 to 1,400
um):

::

  [INFO DRT-0199]   Number of violations = 428988.
  [WARNING DRT-9910] 81711 violations are left after 2 rounds; this layout does not close.
  [INFO DRT-9984] Why: 15811 nets met in far more places than rounds can part.

The new frame timing logic and the nine broadcast inputs sit in that
strip. The router's high effort and a full global route in place of the
incremental one gave the same count. Placed at 0.50, the logic spread into
the bank field and global routing overflowed at its north edge
(GRT-0116). Trial r16a, a hold margin of 0.05 ns at 0.62, left 71,103
violations. Trial r16b at 0.58 routed clean, and the release build takes
0.58 (``2bf0903``): no router violation, setup -0.500 ns before the
top's functional ECO on OpenROAD's extraction and +0.517 ns after it,
hold +0.104 ns at the fast corner.

========================================  ==========================  ==========================
figure                                    r14 (2.2)                   r16 (2.3)
========================================  ==========================  ==========================
partition cells, synthesized              25,645                      25,212 (high effort)
top's own cells, synthesized              6,685                       6,920
partition rows at placement               66.8% (listed)              64.8%
top rows at placement                     39.4% (listed)              40.5% (listed)
flat setup, func, slow                    +0.509 ns                   +0.513 ns
flat hold, func, fast                     +0.072 ns                   +0.090 ns
flat hold, shift, slow / fast             +0.246 / -0.034 ns          +0.105 / +0.047 ns
core_clk insertion and skew               2.901 ns, 0.720 ns          2.757 ns, 0.707 ns
rx_clk insertion and skew, worst link     1.422 ns, 0.255 ns          1.509 ns, 0.192 ns
tx_clk skew across the partitions         0.258 ns                    0.502 ns
Gray buses, worst delay and spread        1.50 ns, 0.18 ns            1.49 ns, 0.38 ns
========================================  ==========================  ==========================

The flat shift-mode hold passes with the partition's repairs taking
``tx_clk`` and ``rx_clk`` 0.45 and 0.35 ns late (r15), so
``flat-hold-shift-fast`` left ``signoff/pending`` (``e390f42``). Its
+0.047 ns is the top's own ``u_dm_xbar.g_pair[0].sample[0]``. The
transmit skew across the partitions doubled to 0.502 ns against the 0.8 ns
limit, with the top's transmit branch to ``u_link0`` where r15 found it.

Sign-off
--------

The partition's release run on the twelve sign-off runs passed 29 checks
and failed one:

::

  FAIL  mutants      2 of 3 items passed, 3783 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
  SIGNOFF FAIL fde_link (not signed off): 29 passed; failed: mutants

The survivors are the ``rx_buf`` count gate's enable, ``tx_map``'s issue
with ``run`` held at 1, ``link_ul``'s ``dfe_in_take`` without reset, and in
``tx_ctx`` ``reading_q`` held at 1 in context 7 and bit 3 of the taken
count held at 1 in context 5. No sign-off run feeds context 5 or 7 from the
hop switch. Part 3 of ``test=hop_rearm`` feeds context 5, and a second
release run with it as a thirteenth run caught that mutant (26 of 30,
86.7%), but failed its design check, since sign-off takes twelve runs at
most:

::

  FAIL  design       13 of 14 items passed, 2 s
          fail bench/runs: 13 runs (at most 12)
  PASS  mutants      3 of 3 items passed, 3724 s
  SIGNOFF FAIL fde_link (not signed off): 29 passed; failed: design

The earlier runs stay as they are, so the miss is listed in
``signoff/pending`` (``fde_link:mutants``) and the run is in ``make
bench-sweeps`` only (``3a58fc6``). The figures of both runs are otherwise
the same: setup +0.931 ns at the slow corner, hold +0.096 ns (functional)
and +0.060 ns (shift) at the fast corner, 22.12 mW on the workload, IR drop
0.154%, the twelve runs in 40.1 s (record run). Coverage in the second run reads
99.75% of lines and 98.76% of branches; the three lines not reached are the
label move at a re-arm in ``rx_buf``, which only parts 1a, 1b and 2 of
``test=hop_rearm`` reach.

The top's release run passed 28 checks and failed three:

::

  FAIL  electrical   15 of 19 items passed, 86 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst output4363/A 3.03 ns (at most 2.507), output4367/A 2.684 ns (at most 2.507)
  ERROR lvs          11 of 12 items passed, 1885 s
          error inside/fde_link: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
  FAIL  levels       0 of 1 items passed, 0 s
          fail fde_link: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL fde_top (not signed off): 28 passed; failed: lvs, electrical, levels

``output4363`` and ``output4367`` are port buffers of ``serdes_tx0_data``
in the notch, about 1.8 mm of wire from ``u_link0``'s north side through
the lane channel. The flow's ECO rounds check slew on the layout tool's
extraction, which gives long wires less resistance than sign-off's, and
rated them within the limit. A repeater in the lane channel, or a rerun of
the ECO's design repair on sign-off's parasitics, was not laid out. LVS
and the levels check fail because the partition has no passing run of its
own. The rest passes: setup +0.253 ns and hold +0.107 ns (both modes), DRC,
IR drop 0.276% and 0.130% of the top's own, coverage 99.44% of lines and
98.49% of branches (nine lines not reached, among them the answer and
offset logic of ``frame_timing`` that only ``test=hop_rearm`` reaches), 29
of 30 mutants and 15 of 20 control mutants caught. The workload power of
21.73 mW takes the partitions only as their Liberty views state, so it is
an estimate; r14's 108.3 mW was not compared line by line with it.

The integration reports were written again from these databases and runs
(``make reports``, the partition's power from its second release run), and ``make handoff handoff-check-bad`` delivered both
levels' views with their checks passing and failing on their bad inputs,
from a tree with uncommitted documents. ``make bench-sweeps`` passed: the
full reset sweep, ``RTD`` at bit offset 0, the hop sweep (0 of 20 moved),
``test=hop_rearm`` on the RTL and its four faults on the RTL of 2.2, the
2.1 runs' faults on the RTL of 2.0 and the older sweeps' on the frozen RTL.

Not run
-------

* The kit's full DRC deck with its extra rules and the stricter antenna
  deck, on this release's GDS.
* A single ``bash .ci/run`` from a clean clone of the release commit.
* A second build of both levels to see how far the top's transmit branch
  moves again (r15 saw 0.14 ns between two builds).
