Design review
=============

The plan was reviewed by reading before any design work, and read a second
time after the first fixes. Each row is a case that failed on the plan as
it then stood. No limit was eased to close a finding. The status column
says whether the covering test or run has passed yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - Receive buffer too shallow. Two links 4.2 us apart need 258 line
       words of buffer against 256 entries, and the write side, seeing a
       read pointer two or three ``rx_clk`` old, calls it full at about 253.
       The earlier link overflows in every basic frame.
     - high
     - Only the 15 IQ words of a basic frame are stored, so 256 entries span
       4.44 us and 4.2 us needs 242. The hyperframe mark crosses as held
       data behind a toggle.
     - ``test=sync``
     - passed
   * - 2
     - A reset of one domain breaks a Gray buffer. With ``rx_buf`` at write
       pointer 100 and read pointer 60, ``rx_rst1_n`` alone drops the write
       pointer to 0, four Gray bits change at once, and the core side sees
       452 words and reads stale entries until ``core_rst_n``. ``tx_rst_n`` and
       ``core_rst_n`` alone do the same to their buffers.
     - high
     - Either reset clears both halves of a buffer, the read half stays
       cleared until the write half runs, and a link that loses sync is
       flushed and released at a later hyperframe. Each reset lasts three
       periods of the slowest clock it clears.
     - ``test=reset_core``, ``test=sync``, ``test=tx_phase``, ``test=contexts``, ``test=reset_all``
     - passed
   * - 3
     - Frame event into ``tx_clk``. ``tx_clk`` sees an 8 ns core strobe in only
       49% of phases. Four partitions that synchronize it apart can start
       their transmit hyperframes a word apart, which breaks the fixed hop
       delay, and realigning at every event slips a word because a
       hyperframe is 8,333 1/3 core cycles.
     - high
     - The top carries the frame event into ``tx_clk`` once, as a toggle.
       ``tx_timing`` counts 4,096 words per hyperframe, aligns once, checks at
       later events and strobes all four framers.
     - ``test=tx_phase``
     - passed
   * - 4
     - First-cut outline. At 2.9 x 3.0 mm with a 1.2 x 1.45 mm notch, 1.55 mm
       is left under the notch for a 1.56 mm stack, and the column east of
       the notch needs 3.04 mm of 3.0.
     - high
     - Outline sized from the stacks, first at 2.86 x 3.06 mm with a 1.20 x
       1.48 mm notch, then from the placed partition at 2.77 x 3.14 mm with a
       1.15 x 1.51 mm notch (6.99 mm2).
     - floorplan at both levels, ``checks/floorplan_check`` in CI
     - routed at both levels; the top's utilization (20.4%) is open
   * - 5
     - Orientation of the north-east partitions. R90 turns north to west
       but east to north, so the core-side pins of ``u_link2`` and ``u_link3``
       face the north edge, 1.46 mm from the elbow. About 350 signals and
       lane 3 would need 208 tracks of a 50 um channel.
     - high
     - Orientation MYR90, written FE in DEF (north to west, east to south). The pin-order script
       writes lanes 2 and 3 mirrored.
     - ``checks/floorplan_check`` in CI (pin sides, orientation), floorplan at
       both levels
     - floorplan check passes
   * - 6
     - Grid over turned instances. TopMetal1 runs vertically and TopMetal2
       horizontally, so the turned partitions' TopMetal1 pins lie parallel to
       the top's TopMetal2 grid and get no vias. Turned banks put their
       Metal4 supply pins parallel to the Metal5 straps.
     - high
     - Partition TopMetal1 stripes on the top's TopMetal2 pitch, with
       TopMetal2 laid on them over the turned copies. Turned banks joined by
       TopMetal1 straps with stacked vias.
     - the floorplan stage's via check on every supply stripe, the grid
       check of sign-off at the top
     - power-grid connectivity passes at both levels; no own via check on every stripe yet
   * - 7
     - Delay-memory read margin. 8.00 - 0.24 - 6.98 - 0.30 leaves 0.48 ns.
       A 4:1 select across the bank cluster, with the buffer that the
       0.064 pF pin limit demands, takes 0.61 ns, and a 0.4 ns early bank
       clock is worth 0.13 ns once the common path is credited.
     - medium
     - Lanes by link pair, banks in facing pairs and a 2:1 select in each
       pair's channel with its capture registers there, 0.18 ns slack with
       no early clock. The routed top missed by 0.40 ns with the banks as
       deep in the tree as the registers, so the banks' read clocks lead by
       0.5 ns, built by the clock-tree step.
     - the delay-memory read slack reported by every run
     - passed: the top's setup slack is +0.696 ns in sign-off (r07)
   * - 8
     - DFE backpressure and lane dispatch. The lanes run at 245.76 of 250
       Msps, so ready low for three cycles leaves about six samples waiting,
       past the two-cycle wait in the latency count, and the rings cannot
       stall. With the lane chosen by tag, one lane can get four samples in
       one word and the last waits 17 cycles (28 of 15).
     - medium
     - Lane 0 carries links 0 and 1 and lane 1 links 2 and 3, two cycles'
       wait at most. A two-entry skid per lane, bypassed while ready is
       high. A sample with no room is dropped, counted per tag and raises
       ``reg_irq``. A link in reset suppresses only its own tags.
     - ``test=reset_core``, ``test=workload`` (``rx_latency_ns``)
     - passed; rx latency 161.08 ns with the deskew fill left out
   * - 9
     - Rings read before they are written. A context with a delay of 245
       samples, enabled after ``core_rst_n``, reads unwritten slots for about
       1,000 core cycles. In four-state simulation the SRAM model returns
       X, which reaches the running disparity of ``tx_encode`` through the hop
       path.
     - medium
     - A fill count per context holds its output until the ring holds its
       delay, counted from reset, enable or a change of base or length,
       which is allowed only while the context is disabled.
     - ``test=contexts``, the four-state simulation after reset
     - passed (``make four-state``)
   * - 10
     - Transmit buffer words not tied to basic-frame slots. The mapper wrote
       a plain stream of IQ words and the framer read them in order. After
       an underflow, or when the framer starts at another phase than the
       mapper, every container moves by whole words, carriers leave in the
       wrong slots and the hop delay changes.
     - high
     - The mapper counts hyperframes of 3,840 IQ words and sends the address
       of the first as a mark behind a toggle. The framer jumps to the mark
       at a strobe, reads one word per IQ word slot, sends zeros after an
       underflow and realigns. The mapper holds the fill at ``TX_FILL``.
     - ``test=tx_phase``, ``test=contexts``
     - passed
   * - 11
     - ``tx_rst_n`` release makes a false 10 ms event. After an odd number of
       frame events the core's toggle stands at 1. ``tx_rst_n`` alone clears
       the ``tx_clk`` synchronizer to 0, and after release its rise looks like
       an event, so ``tx_timing`` aligns mid-frame and every transmit
       hyperframe moves.
     - high
     - A toggle is ignored while either side is in reset, and the edge
       detector starts from the settled synchronizer. After ``tx_rst_n`` alone
       the transmit timing waits for the next frame pulse.
     - ``test=reset_core``, ``test=sync``, ``test=tx_phase``, ``test=contexts``, ``test=reset_all``
     - passed
   * - 12
     - Asynchronous reset of the other domain's buffer half. With one reset
       synchronizer per clock fed by both raw resets, ``rx_rst1_n`` clears
       the core flops of the read half between core edges while the
       demapper and contexts behind them keep running. Those flops can hand
       a half-changed value to running logic, or leave it metastable, with
       no timing check on the path.
     - high
     - Only a domain's own reset acts asynchronously. The other domain's
       reset comes in through a two-stage synchronizer on both edges and
       acts as a synchronous clear. The 49 ns minimum length covers that
       synchronizer at any phase.
     - ``test=reset_core``, ``test=sync``, ``test=tx_phase``, ``test=contexts``, ``test=reset_all``
       (resets swept over a crossing), the crossing check of sign-off
     - passed in simulation
   * - 13
     - Delay close to the ring length. If the read of a delayed sample
       left the ring port some cycles after the write of its trigger, a
       context with a delay near its ring length would read an entry that a
       newer sample had already overwritten, the more so with a wait at the
       DFE lane.
     - medium
     - None needed. The read leaves the ring port with the write of its
       trigger and reaches the bank at the same edge, the next write to that
       entry follows at least two cycles later, and lane waits hold read
       data. The uplink drops a write into a full ring. The range stays 1 to
       ring length less one, and a context outside it stays silent.
     - ``test=limits``, ``test=contexts``
     - passed
   * - 14
     - Stale samples after a flush. When a link loses sync, or
       ``rx_rstN_n`` is asserted alone, its receive buffer is flushed. If
       the downlink contexts kept their fill counts, the first samples after
       the next release would come from rings written before the loss,
       possibly seconds old, and reach the DFE and the hop path as valid.
     - high
     - Every flush or reset of a link's receive buffer restarts the fill
       count of all its downlink contexts. A context already restarted at
       each release of its link, so the rule was added to the specification
       and the model.
     - ``test=sync``
     - passed
   * - 15
     - Uplink delay lost after an underflow. A context whose ring runs
       empty gives zeros, but it stayed started, so once its source came
       back every sample left at once and the programmed delay was gone
       until the context was disabled.
     - medium
     - A read from an empty ring clears the context's started state, so it
       gives zeros until the ring again holds ``DELAY`` samples.
     - ``test=registers`` (context underflow), ``test=contexts``
     - passed; no test yet measures the delay after the source returns

Rows 13 to 15 were found after the RTL was written.

The reviews also recomputed the link and DFE rates, the hyperframe
arithmetic, the bank port loads, the ring lengths, the macro sizes, the
pins per edge, the partition SRAM read, the SerDes port budgets, the split
of the IR drop, the pointer widths, the scan chains and the level sizes,
and found them sound.

Corrected outline
-----------------

The plan's section on the outline at 62% was reviewed in the same way,
after the three arrangements had been laid out, by a reviewer who had only
the requirements and the plan. The review worked seven further
arrangements on paper (the built topology with the elbow narrowed, the link
pairs' banks split between the elbow's rows, both south-west partitions
along the south edge, the north-east partitions unturned or stacked, the
south-west partitions turned, the north-east banks in a column, and all
four partitions in one column). None fits an 8.2 mm2 box with an 18 to 22%
notch, 62% of the rows and channels that the nets can cross: the nearest,
with the upper bank row given to ``u_link2`` and ``u_link3``, needs about
590 nets across the bank field's top edge against about 550 tracks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 16
     - The 62% outline holds 0.15 mm2 of channels, which the lanes and
       setbacks alone take, so it leaves nothing for the wiring between the
       partitions, the banks and the top's logic. At an 18% notch the
       8.2 mm2 box allows only 0.17 mm2 more than that outline.
     - medium
     - None possible in the layout: the box is the specification's limit.
       The plan now names this as the cause of the miss, and the miss stays
       listed with its figures.
     - floorplan check (``utilization``, ``l_area``), sign-off goal
       ``die_area_um2``
     - open
   * - 17
     - The plan said the built outline gives the strips beside the bank
       field 0.6 mm2 more than the failing arrangements. The built elbow
       has 0.578 mm2 of strips and arrangement A 0.309 mm2, a difference of
       0.27 mm2.
     - medium
     - Corrected in the plan.
     - run record "Outline at 62%"
     - closed
   * - 18
     - The bank field was given as 0.97 mm wide. Two columns of facing
       pairs 540 um apart measure 1.02 mm.
     - low
     - Corrected to about 1.0 by 1.4 mm.
     - plan
     - closed
   * - 19
     - Lane track counts. The channel between ``u_link2`` and ``u_link3``
       runs north-south on Metal2 and Metal4 at 0.48 um (2 x 52 tracks),
       not at the 0.42 um pitch of the horizontal channels, and the text
       said a tenth of the tracks is offered where a tenth is kept back.
     - low
     - Restated per channel and direction: 93 to 104 tracks for 81 wires.
     - global route of r07 and r08, no overflow
     - closed
   * - 20
     - The area margin under the 7 mm2 allotment is 0.0105 mm2, not 0.02.
     - low
     - Corrected in the risks.
     - floorplan check (``l_area``)
     - closed
   * - 21
     - The partition was given as 23,400 cells at 62.7% in one place and at
       63.0% in another.
     - low
     - Utilization is now measured on rows: 63.0% at placement, inside the
       57 to 65% band.
     - floorplan check (``utilization``)
     - closed
   * - 22
     - The bank read budget shows +0.18 ns, but the routed top read the
       path 0.40 ns late without the lead: the table leaves out the late
       derate on the capture branch and the wire from the channel.
     - low
     - The plan names the missing terms; with the 0.5 ns lead the path
       reads +0.67 ns.
     - r08 flat timing, setup at the slow corner
     - closed
   * - 23
     - The plan did not say where the clock muxes sit. Every route from the
       notch's setbacks to the elbow, the transmit clock and the scan clock
       to the rx and transmit muxes among them, runs through the 10.08 um
       gap between ``u_link1`` and ``u_link2``, which offers 48 tracks.
     - low
     - The plan now places the muxes and names the gap.
     - detailed routing of r08, no violation
     - closed

After the freeze
----------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 24
     - False round-trip stamp. A receive reset of one link while that
       link's receive-hyperframe toggle in ``rtd_capture`` stands at 1
       clears the toggle, and the transmit side takes that edge as a stamp
       before it sees the reset, so ``RTD`` reads a value with the valid bit
       set that no receive hyperframe start gave (0x14E for 0xFD4 in five
       seeds). The edge is detected one stage ahead of the arm that should
       block it.
     - medium
     - Detect the edge one stage later and gate it with the receive domain's
       running level directly. Done in the ECO of release 1.1
       (``eco/rtd_stamp.patch``), with ``OFFSET`` one word larger for the
       added stage.
     - ``test=tx_phase`` (receive reset of every link with the toggle at 1)
       and ``test=reset_sweep``; fails on the frozen RTL, passes with the ECO
     - closed in 1.1
   * - 25
     - ``RTD`` misses the one-word bound when the comma lies at bit offset 0.
       ``rx_align`` searches window offsets 1 to 40, so a comma at bit 0 of
       a SerDes word is taken from the newer word, and its delay from the
       pins to the aligned word is one ``rx_clk`` shorter than at bit 1. The
       stamp's fixed offset does not allow for that step, so ``RTD`` reads
       199 where the pins give 200.473 (``test=tx_phase +rtd_offset=0``,
       seed 1). The release RTL gives the same value.
     - medium
     - Search window offsets 0 to 39, so that every aligned word starts in
       the older word and every bit offset has the same delay to the
       aligned word. Done in the ECO of release 1.1
       (``eco/rx_align.patch``). The aligner's whole data path is taken
       again, since the search feeds the word's shifter. The bench's rx
       latency (``test=workload``) rises from 161.09 to 177.05 ns, within
       the 201.38 ns limit: the link at bit offset 0 now takes the delay
       that offsets 1 to 39 had.
     - ``make -f tb/bench.mk rtd-offset0``, in ``make signoff``: ``RTD``
       reads 180, 200, 193 and 183 words where the pins give 180.543,
       200.473, 193.543 and 183.473. ``rtd-offset0-bad`` must see it fail
       on the release RTL. The other runs draw bit offsets 1 to 39.
     - closed in 1.1

Fourth attempt at the 62% outline
---------------------------------

The plan with its subsection Fourth attempt was reviewed against the
requirements alone, by reading, before the trials were taken further. The
checks that came out right (the box, notch and L of both outlines, the
62% outline's sum, the row areas, the spares in the table, the core-pin
count, the channel widths and the Gray buses) are not repeated here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 26
     - The plan rejects r11c for its rows at 36% and keeps the built L,
       whose rows are at 23.2%. r11c's box is 8.193 mm2 and its L 6.699
       mm2, and it routes with no violation, while the built L misses the
       box (8.723 mm2), the L against its 62% outline and the rows.
     - high
     - r11c's arrangement is the best routed one, and release 2.0 takes it
       with r11i's wire-length bound, its rows and L listed at their
       figures (37.6% and 6.699 against 6.501 mm2 in r12).
     - release 2.0 (run record r12): both levels' release runs on the
       r11i arrangement and the RTL with both fixes
     - closed in 2.0
   * - 27
     - The tracks across the bank field's north edge do not follow from
       the strips the plan named: a 25 um column, two 35 um channels and
       two 5.46 um gaps give 441 tracks, not 786.
     - medium
     - The column is the 107.8 um between the partitions and the banks, of
       which 25 um are rows in r11f and r11g. The plan now names every strip
       and layer and derives 786, 644 and 609 tracks.
     - plan, Fourth attempt
     - closed
   * - 28
     - The bar of 160 tracks mixes r11g's nets, tracks with no reserve and
       spare taken on nets, while the table takes spare on tracks.
     - medium
     - One definition: spare is the share of tracks left free. A fifth
       needs 954 tracks for r11f's 763 nets, 310 more than the edge has;
       the -3% at which r11c routes needs about 100 more. The register
       port's 36 nets fall short of either.
     - plan, Fourth attempt
     - closed
   * - 29
     - Two levers were not weighed: TopMetal1 for the top's signals, and
       Metal4 alone kept free over 100 um of the partition, which leaves the
       partition its Metal2 there.
     - medium
     - The specification's routing limits end the top's signals at Metal5.
       Wires in a Metal4 band over the partition can leave it only at its
       ends, where the 10.08 um gap under ``u_link2`` and the channel
       between ``u_link0`` and ``u_link1`` have about 87 free tracks. Both
       are now in the lever table.
     - plan, Fourth attempt
     - closed
   * - 30
     - On the plan's figures core_clk skew reaches 0.9 ns: the partitions'
       pins lead the top's registers by 1.1 ns, a partition's own tree
       takes up to 1.5 ns, and the banks' read clocks lead by 0.5 ns.
     - high
     - Skew across the hierarchy measured on r11c's final database with the
       clock check, as for every release.
     - clock check on r11c's final database: skew 0.709 ns, insertion
       2.680 ns; on the 2.0 top (r12): skew 0.696 ns, insertion 2.941 ns
     - passed on r11c and in 2.0
   * - 31
     - Lane 3's 25.38 um channel has 91 tracks for 81 wires, a spare of
       11%, not 93 tracks and 15%, and no fifth is kept on the lanes.
     - medium
     - Figures corrected in the plan. The lane channels are those of the
       built L, which routes them without a violation; their margin stays
       below a fifth.
     - detailed routing of release 1.1, of r11c and of release 2.0
     - margin listed
   * - 32
     - Static IR drop on the narrower elbow was not computed.
     - low
     - Computed by sign-off on r11c's final database.
     - ``signoff run signoff/fde_top_trial.toml --only ir``: 0.458% against
       the top's 1.0%; the 2.0 top's release run: 0.413% (r12)
     - passed on r11c and in 2.0
   * - 33
     - Arrangement A narrows the setback east of the notch to 20.16 um, four
       rows with the halo, and lengthens the gap under ``u_link2`` that the
       transmit and scan clocks use from 354 to 523 um, with no word on
       either in the plan.
     - low
     - Stated in the plan. Both routed without a violation in r11c.
     - r11c's routing; its clock check gives the transmit clock 0.321 ns of
       skew across the partitions, and the 2.0 top's 0.422 ns (r12)
     - passed on r11c and in 2.0
   * - 34
     - The reason against core pins on two sides holds for ``u_link2``
       only; ``u_link3`` faces the elbow with its whole core side.
     - low
     - Worded for ``u_link2``, whose placement alone decides it.
     - plan, Fourth attempt
     - closed

Release 2.0 from its ports
--------------------------

Simulation of release 2.0 from its ports found rows 35 to 39, each against
a rule of Interface, Plan or the specification with legal input. Reading
Interface against the design found row 40. Release 2.1 mends rows 35 to 39
in the RTL (Plan, section "RTL freeze").

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 31 18 10

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 35
     - Uplink delay short after an early strobe. With ``TX_FILL`` 210 to
       229 and the first frame pulse about 2 us after the release, the
       framers align while some transmit buffers hold 20 to 130 words less
       than ``TX_FILL``. The mapper catches up at about twice the line
       rate with the contexts already running, and every later sample
       leaves 1.6 to 1.9 basic frames early (up to 5 in other runs), with
       no event. ``DELAY`` 2 or 3 runs the ring empty. ``tx_rst_n`` alone
       with a pulse 160 ns after its release gives the same (``TX_FILL``
       151, ``DELAY`` 8: 431 ns short).
     - high
     - The contexts run only from the first cycle in which the mapper,
       with the framer aligned, has the buffer at ``TX_FILL`` words.
     - ``test=uplink_start``
     - passed in RTL simulation
   * - 36
     - ``RX_DESKEW`` of a hyperframe or more never arms the link. With
       15,057 (6,723 plus one hyperframe) no link is released after three
       strobes, ``RX_FILL`` reads 0 and no event is set, because the
       arming count was loaded again at every strobe, 8,333 or 8,334
       cycles apart.
     - medium
     - The count starts at a strobe that finds the link unreleased and not
       counting, and runs through later strobes.
     - ``test=rx_arming`` (8,349 and 8,350)
     - passed in RTL simulation
   * - 37
     - Hop delay not fixed for a given set of registers. A seven-slot hop
       moves from 4,413.2 to 4,380.7 ns after its destination is enabled
       again, other containers of 5 to 8 slots by up to 13 words after a
       re-enable, an underflow restart or a bring-up, and a one-slot hop
       loses 26 basic frames for good (37,620.2 to 30,849.3 ns) after a
       6 us outage of its source, with no event.
     - high
     - Each hop sample carries two marks, first slot of its container and
       first read since the source started, and a basic-frame label on the
       core count. A hop-fed context counts from a container's first slot,
       starts afresh at a start mark and after an underflow, and reads its
       first slot in the basic frame that the label of the sample that
       completes its count sets (Interface, section "Hop forwarding").
     - ``test=uplink_start`` (three re-enables of a seven-slot hop, a 6 us
       outage, a second bring-up, each hop container's transmit basic
       frame against the registers), ``make -f tb/bench.mk hop-bringup``
       (20 start phases)
     - passed in RTL simulation
   * - 38
     - Reset crossings with no stage of margin. When a synchronizer's
       first stage takes a toggle that a reset clears one edge before the
       reset, as the 6.0 ns rule allows, ``tx_rst_n`` loads ``RTD`` with
       0x000 and its valid bit and sets the tx underflow event,
       ``rx_rstN_n`` clears the received HFN and BFN, and a core reset gives
       ``tx_buf`` a false transmit mark (no effect at the ports). Each edge
       was taken at the same stage as its mask.
     - medium
     - Each edge is taken one stage after a two-stage synchronizer of the
       sender's reset that masks it, and the held words have no reset. In
       RTL simulation ``sync_bit`` gives a toggle the one-edge lead.
     - ``test=rx_arming``, ``test=tx_realign``; the transmit mark only by
       the other runs
     - passed in RTL simulation
   * - 39
     - A realignment sends the new frame numbers in the hyperframe that it
       cuts. With the new strobe two words after the framers chose Z.64,
       all four links send HFN 0 in the Z.64 of the hyperframe after HFN 5.
     - medium
     - The number byte is taken when its control word is chosen.
     - ``test=tx_realign``
     - passed in RTL simulation
   * - 40
     - Two statements of Interface were false. The uplink ``DELAY`` range
       was given as 1 to L - 1, while with the DFE at the carrier rate a
       ring underflows at ``DELAY`` 1 to 4 and overflows at L - 3 to L - 1.
       A link was said to overflow when more than 256 words early, while
       the buffer refuses a deskew fill above 247 IQ words (246 and 247
       released, 250 and 251 refused).
     - low
     - Interface and Plan corrected: ``DELAY`` 6 to L - 6 from the DFE,
       release at deskew fills of 1 to 247.
     - Interface, sections "Uplink contexts" and "Release and deskew"
     - closed
   * - 41
     - Hop labels that leave the mappers' count. A ``TMG_CTRL`` re-arm
       moves the core count and transmit timing while the links stay
       released, and their labels stay on the old count. A hop from link 0
       to link 3 (``RX_DESKEW`` 4,081, pulse 3,701 cycles after an old
       strobe) moved by 64 words at later enables, and one from link 1 to
       link 3 with ``UL_DELAY`` 2 (pulse about 4,060 cycles after an old
       strobe) underflowed at every start for good. A transmit alignment
       off the core count moved a hop by 16 words.
     - high
     - The links take the core count's phase off their labels where it
       aligns again, and give the labels on transmit timing, less an offset
       that the top measures from the answer of transmit timing to each
       frame event. The read frame is the paired label alone.
     - ``make -f tb/bench.mk hop-rearm``
     - passed in RTL simulation
   * - 42
     - A transmit alignment off the core count moves a hop at a later
       start. After ``tx_rst_n`` alone and a pulse 7,982 cycles after a
       strobe, the framers align at the pulse's strobe and the uplink
       contexts run on the new transmit timing before the new offset
       (166, 5 and 6/32 basic frames) reaches the labels. A count that
       completed on a label with the old offset set its read frame three
       basic frames away from the one that a re-enable then gave (link 0
       to link 2, 4,744.2 ns and 5,525.5 ns).
     - high
     - Frame timing holds hop-fed contexts whose count is not complete
       for 64 cycles from every pulse that can align either count, which
       covers the answer and the hop path.
     - ``make -f tb/bench.mk hop-align``
     - passed in RTL simulation
   * - 43
     - A core reset alone moves a hop by a basic frame. The first pulse
       after it sets the transmit offset from the word count that transmit
       timing answers, and the crossing places that count only to a word.
       A label within 2/32 of a basic frame of a boundary then moved by a
       basic frame after a few ns of drift between ``tx_clk`` and
       ``core_clk`` (-16 words at the second reset).
     - high
     - Transmit timing answers an event within a word of a boundary of 8
       basic frames as on it.
     - ``make -f tb/bench.mk hop-core-reset``
     - passed in RTL simulation
   * - 44
     - A receive reset in mid-traffic stops the simulation. With
       ``rx_rst3_n`` falling just before a core edge, the synchronized write
       pointer shows the cleared value an edge before ``rx_reset_seen``, the
       buffer reads a stale word back to back with IQ word 14, and
       ``rx_demap``'s assertion ``hold_alone`` fails.
     - medium
     - The core side reads the write pointer one stage after its
       synchronizer, with the spare latency cycle.
     - ``make -f tb/bench.mk rx-reset-race``
     - passed in RTL simulation
