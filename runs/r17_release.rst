Release 2.4, hop hold, on-grid answer and the receive pointer's settling stage
==============================================================================

Release 2.4 lays both levels out again from RTL that mends three faults
that simulation of release 2.3 found from the ports (design review, rows
42 to 44), and it is the first release since 2.2 that both levels were
meant to sign off. The partition gains one input (``hop_hold``), so both
levels were built anew from synthesis.

The faults
----------

A transmit alignment off the core count moved a hop at a later start.
After ``tx_rst_n`` alone the framers align at the pulse's own strobe, and
the uplink contexts ran on the new transmit timing about ten cycles before
the answer of transmit timing set the new offset and that offset reached
the labels. A count that completed then took its read frame from a label
with the old offset. After a core reset alone, the offset came from the
answered word count, which the crossing places only to a word, so a label
near a basic-frame boundary moved by a basic frame after a few ns of drift.
A receive reset just before a core edge showed the cleared write pointer
an edge before ``rx_reset_seen``, the buffer read a stale word back to back
with IQ word 14, and ``rx_demap``'s assertion ``hold_alone`` stopped the
simulation. Each new run fails on the RTL of 2.3 (``make -f tb/bench.mk
hop-align-bad hop-core-reset-bad rx-reset-race-bad``, seed 1):

::

  ERROR 200895.572 ns: hop_tx_align part a: hop delay from link 0 context 0 to link 2 context 3 moved after the destination was enabled again (enable 1, 2.0 us off): source slot 1 took 4985.3 ns (306.29 words) after the transmit alignment, 5506.1 ns (338.29 words) now (+520.8 ns, +32.00 words)
  ERROR 571120.000 ns: hop_core_reset part a: hop delay from link 2 context 0 to link 2 context 7 moved after core reset 2: source slot 13 took 3729.3 ns (229.13 words) after 6.022 ns of drift in all (just before the reset), 3468.9 ns (213.13 words) now (-260.4 ns, -16.00 words)
  [84756000] %Error: rx_demap.sv:131: Assertion failed in fde_tb.dut.u_link3.u_dl.u_demap.hold_alone: 'assert' failed.

======================  ==============================  ==============================
run                     RTL of 2.3                      RTL of 2.4
======================  ==============================  ==============================
hop_tx_align part a     +32 words at a re-enable        5,506.1 ns at every enable
hop_tx_align part b     +16 words                       4,383.0 ns at every enable
hop_tx_align part c     -48 words                       4,293.1 ns at every enable
hop_core_reset          -16 words at the second reset   3,726.3 and 3,729.3 ns, kept
rx_reset_race           ``hold_alone`` stops the run    eight steps, no error
======================  ==============================  ==============================

The three cases of the first fault fail here at pulse offsets of 8,010,
3,071 and 2,196 cycles after a strobe, not at the 7,982, 3,046 and 2,169
of the first report, and move by +32, +16 and -48 words, not +48, +32 and
-32. Stepping the pulse over one basic frame, 4 of 33 offsets failed for
each case on the RTL of 2.3.

The mends
---------

``572fbe9`` holds hop-fed contexts whose count is not complete off hop
samples for 64 core cycles from every pulse that can align either count
(``frame_timing``, ``tx_ctx``, one more partition input), answers an event
within a word of a boundary of 8 basic frames as on it (``tx_timing``),
and reads the receive buffer's write pointer one stage after its
synchronizer (``rx_buf``). The last takes the spare cycle of the rx latency
(plan, Rx latency): the workload now reads 185.37 ns against 177.05 ns and
the 201.38 ns limit. The twelve sign-off runs, the full reset sweep, the
hop sweep (0 of 20 moved), ``RTD`` at bit offset 0 and ``test=hop_rearm``
pass on the new RTL.

``test=contexts`` gained a write of ``RX_DESKEW`` that lands in the cycle
before the strobe that starts the count, and hops into link 0's uplink
contexts 5 and 7 (``ad84c4d``, ``879b3be``). On sign-off's mutant bench of
r16 these catch the count gate's enable and both ``tx_ctx`` survivors; the
``tx_map`` issue with ``run`` at 1 and ``dfe_in_take`` without reset change
no output that a run can see, since the contexts stop in the same edge and
the only user of ``dfe_in_take`` is cleared by the same reset. The three
new runs grew the bench's largest C++ file from 30 to 42 MB, and sign-off's
first build of it had not compiled after an hour, so the runs that only
make's sweeps start are built with ``BENCH_SWEEPS`` alone (``ab06c26``),
which leaves the sign-off bench at 19 MB.

Layout
------

The partition synthesized to 25,348 cells (25,212 in r16) and its rows
hold them at 64.9%. It routed with no router violation, setup +0.805 ns at
the slow corner and hold +0.046 ns (functional) and +0.100 ns (shift) at
the fast corner after its ECO, at 4 and at 8 threads alike.

The top's lane-0 transmit nets ran 2.4 to 3.8 mm in r16, out to edge diodes
that stood 1.1 mm east of their partition pins, since the lane channel has
no rows. A diode now takes a free site within 40 um of its pin, or else the
nearest top gate on the net (``c42a523``). The global routes get a
design-rule repair, and the functional ECO pass fails on any pin over its
slew or capacitance limit on sign-off's extraction (``85ba2f0``,
``b7565ee``). On r16's placement this took the worst lane-0 slew from 3.03
to 0.52 ns at sign-off.

With the netlist of 2.4 the top at 0.58 took 2,548 hold buffers at global
routing, 5% of the die asked for more tracks than detailed routing could
fill, up to 222% at the bank field's west edge, and detailed routing gave
up at 107,081 violations. Trials r17a to r17f at global routing (margin is
that of the design-rule repair on the global routes, hold buffers those of
each repair at that stage):

=====  =======  ======  ===============  =================  ==========
trial  density  margin  edges over cap.  hold buffers       setup (ns)
=====  =======  ======  ===============  =================  ==========
r17a   0.58     none    10,170           22, 3, 1,164       +0.098
r17b   0.58     20%     10,170           18, 3, 1,152       +0.142
r17c   0.56     40%     8,473            16, 7, 1,815       -0.236
r17d   0.60     40%     9,885            27, 6, 287, 2,266  -2.327
r17e   0.56     20%     8,473            18, 518            -0.013
r17f   0.57     40%     7,953            22, 7, 2,110       -0.224
=====  =======  ======  ===============  =================  ==========

The release takes r17e (``745026f``). Its detailed routing left 41
violations, and the timing rounds after it 27 down to 4, all Metal5
spacing and shorts over banks 0 and 7 and in the channel between the bank
rows (the router's lines are in ``tools/logs/r17_release.txt``).
Global routing told to take half of Metal5 over the banks pushed the wires
into the channels and left 1,476, so that was taken back. Rerouting only
the nets in the last violations (``9d9e88e``, a procedure of the flow at
``5f918e7``) cleared them in one round after routing; after the ECO's first
reroute three such rounds went 8, 52, 10 and 11, and the ECO's second round
then routed clean. The top's databases of the release were built in a
clean clone: to the routed database at ``9d9e88e``, and from the ECO on at
``5f918e7``, whose route stage differs only in calling that procedure.

========================================  ==========================  ==========================
figure                                    r16 (2.3)                   r17 (2.4)
========================================  ==========================  ==========================
partition cells, synthesized              25,212                      25,348
top's own cells, synthesized              6,920                       6,702
partition rows at placement               64.8%                       64.9%
top rows at placement                     40.5% (listed)              40.5% (listed)
top setup after the ECO, func, slow       +0.517 ns                   +0.080 ns
top hold after the ECO, func / shift      +0.104 / . ns               +0.101 / +0.101 ns
========================================  ==========================  ==========================

Sign-off
--------

Both levels were judged in the clean clone at ``183bde8``, whose files
differ from the databases' commits only in the bench and documents. The
partition's release run passed every check:

::

  PASS  mutants      3 of 3 items passed, 1791 s
  PASS  coverage     3 of 3 items passed, 1324 s
          note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
  SIGNOFF PASS fde_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It caught 28 of 30 mutants (16 of 20 in control logic), against 25 in
r16: setup +0.804 ns at the slow corner, hold +0.062 ns (functional) and
+0.087 ns (shift) at the fast corner, coverage 99.75% of lines and
98.77% of branches, 22.15 mW on the workload, IR drop 0.152%. The
survivors are ``tx_map``'s issue with ``run`` at 1 and ``dfe_in_take``
without reset (test plan, Open).

The top's release run passed 29 checks, electrical, DRC, LVS and the
levels check among them, and failed the record of its figures:

::

  PASS  electrical   19 of 19 items passed, 93 s
  PASS  mutants      3 of 3 items passed, 2398 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 110.59, recorded as 21.972 (within 0.439)
  SIGNOFF FAIL fde_top (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

The record runs of both levels ran beside the partition's release run, to
save time, and the top's was done before that run had judged the
partition. It then counted the partitions as their Liberty views state
(21.97 mW), where the release run counts each at the 22.15 mW of its own
run (110.59 mW). ``make release`` records the top after the partition's
release run. A record run of the power alone then wrote 110.59 mW, and a
second release run of the top, on the same databases, passed every check:

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS fde_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

so the top signs off, and ``fde_top:record`` left ``signoff/pending``.
The rest: setup +0.090 ns and hold +0.112 ns (both modes), 29 of 30
mutants and 15 of 20 in control logic, coverage 99.45% of lines and
98.37% of branches, IR drop 0.335% (VDD) and 0.314% (VSS) over both
levels.

Our checks in the clone passed: floorplan (partition rows 64.9%, the top's
listed rows and L), flat timing (setup +0.080 ns, hold +0.084 ns
functional and +0.093 ns shift at the fast corner), clocks (``core_clk``
2.868 ns and 0.679 ns, ``rx_clk`` at most 1.385 ns and 0.200 ns,
``tx_clk`` skew 0.455 ns), Gray buses (at most 1.49 ns, spread 0.12 ns),
scan shift, four-state, equivalence of both final netlists, the reports
and the hand-off with its checks. ``make bench-sweeps`` passed, the new
runs' bad cases on the RTL of 2.3 included. The bad case of the
equivalence check did not fail as it must: on the partition netlist with
one NAND2 made a NOR2, the prover named that gate as the suspect, found no
trace from a start with the registers free, and ended inconclusive (exit
2), not not-equivalent (exit 1); ``tools/logs/r17_release.txt`` has its
lines. The damaged NAND2 of r17's netlist sits ahead of registers that the
prover could not relate without a reset; it is listed as
``equiv-final-bad``.

Not run
-------

* The kit's full DRC deck with its extra rules and the stricter antenna
  deck, on this release's GDS.
* A single ``bash .ci/run`` from a clean clone of the release commit. The
  top's detailed routing now takes about an hour at 8 threads.
