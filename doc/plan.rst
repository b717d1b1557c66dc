Plan
====

The delay engine joins four CPRI links at 2457.6 Mbit/s to the radio's
digital front end (DFE) and delays each antenna-carrier stream by a
programmed amount in both directions. It is built in IHP SG13G2 as one top
level, ``fde_top``, which holds four copies of one hardened link partition
(``fde_link``, instances ``u_link0`` to ``u_link3``) and eight delay-memory
banks. What is seen at the ports, at the registers and at the partition
boundary is specified in Interface. This note gives the structure behind
it, the floorplan and the clocking, and derives the main sizes and margins.

========  ==========================================  ===============================  ======================
level     units                                       macros                           cells, first synthesis
========  ==========================================  ===============================  ======================
fde_link  rx and tx datapaths, contexts, registers    2 x RM_IHPSG13_2P_256x32         25,400
fde_top   frame timing, register port, crossbar,      8 x RM_IHPSG13_2P_512x32         6,300
          DFE port, hop switch
========  ==========================================  ===============================  ======================

The kit provides the RAMs as ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97
um) and ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (685.49 x 219.77 um). SRAMs,
clock gates, clock muxes and synchronizers are only reached through their
wrappers (``sram_2p_256x32``, ``sram_2p_512x32``, ``clk_gate``, ``clk_mux``,
``sync_bit``, ``sync_gray``, ``rst_sync``).

Data flow
---------

Downlink
~~~~~~~~

Each link delivers one 40-bit SerDes word per ``rx_clk`` (61.44 MHz). The
partition aligns the words to the comma, decodes them, finds the
hyperframe and writes the 15 IQ words of each basic frame into ``rx_buf``.
The control word is used in ``rx_clk`` and not stored. The core side
holds the buffer flushed until the link is released at its deskew point,
then reads one word whenever the buffer holds more than the deskew fill of
the link. ``rx_demap`` cuts the 30-bit slots out of the words and hands each
sample to the context that owns the slot.

Each downlink context writes its samples into its ring in bank 2N of the
delay memory and, for each sample written, reads the sample written
``DELAY`` samples earlier. A fill count holds back the output of the context
until the ring holds ``DELAY`` samples, and no slot is read before it has
been written. The count restarts at enable and whenever the link is
released, so after a flush of the receive buffer no sample from before the
flush is read. The read data passes the pair select in the top
and goes to the DFE lane of its link pair, to the hop switch, or both. The
downlink never stalls. A sample that finds its lane's skid buffer full is
dropped and counted.

Uplink
~~~~~~

``dfe_port`` takes up to two tagged samples per core cycle, one per lane,
and offers each to both links of its lane. The uplink context that owns
the tag takes it into its sample FIFO and writes it into its ring in bank
2N+1. Hop samples reach the uplink contexts the same way, addressed by
context number. ``tx_map`` reads one sample per owned slot and basic frame
once the ring holds ``DELAY`` samples, packs the 15 IQ words and writes
them into ``tx_buf``. ``tx_framer`` reads them in ``tx_clk``, inserts the
control words and ``tx_encode`` adds the 8b/10b code.

The transmit buffer ties each IQ word to its basic-frame slot. The mapper
counts hyperframes of 3,840 IQ words and writes until the buffer
holds ``TX_FILL`` words. The address of its first IQ word of each
hyperframe (the mark) crosses to ``tx_clk`` as held data behind a toggle.
At a hyperframe strobe the framer jumps its read pointer to the latest
readable mark and from then on reads one IQ word per IQ word slot. IQ
word ``i`` of a mapper hyperframe thus leaves in IQ word ``i`` of a
transmit hyperframe. After a read that finds the buffer empty the framer
sends zero IQ words and aligns again at a later strobe. A strobe can align
the framer before the buffer holds ``TX_FILL`` words, and until it does the
mapper catches up at about twice the line rate. The contexts therefore run
only from the first cycle in which the mapper, with the framer aligned, has
reached the fill, so each ring is read once per basic frame. The fixed fill
then keeps the delay through the buffer constant, which the fixed hop delay
relies on.

Hop forwarding
~~~~~~~~~~~~~~

A downlink context with its hop bit set sends each delayed sample through
``hop_switch`` to one uplink context of a programmed link, at a delay fixed
to within one word for a given set of registers (see below). Hop traffic
cannot share the full-rate workload. Eight local 20 MHz carriers in each
direction already fill all 16 slots of all four links (4 x 480 bits = 8 x
240 bits per basic frame), which leaves no container for a forwarded
carrier. The testbench carries hop traffic in a separate run.

A downlink context writes from the first slot of its container on, so its
ring and the hop samples come in whole containers. Each hop sample carries
two marks through ``dm_xbar`` and ``hop_switch``: the first slot of its
container, and the first read since the source context started. A hop-fed
uplink context counts ``DELAY`` from the first slot of a source container
and starts its reads at the first slot of its own, so the slot at which an
enable lands does not move the delay. A start mark empties its FIFO and
ring and starts the count afresh, and an underflow empties them to count
again from the next container start, so a gap in the source does not
shorten the delay either.

Which basic frame the first read comes in is set by labels, not by arrival
times. A rule on arrival times, such as the first basic frame in which the
ring holds ``DELAY`` samples at the first slot, has a boundary somewhere:
the write that completes the count follows the ``rx_clk`` word grid through
synchronizers and the mapper's issue of that slot the ``tx_clk`` grid, so
where the two come close, the clock phases at each start pick one of two
delays a basic frame apart.

Both ends are tied to the frame pulse: a link releases its receive stream
``RX_DESKEW`` core cycles after a common strobe, and the framers send
transmit basic frame n when the core count is in its basic frame n, give or
take the crossing of the frame event. A link labels each received basic
frame with the basic frame of the core count in which it is read, modulo 8,
computed from ``RX_DESKEW`` alone (a phase count of 96 per core cycle
against 3,125 per basic frame, beside the deskew count), so the label does
not hang on when a word arrives. Each hop sample carries the label of the
sample written with its read (``dl_rd_hop_frame``, ``hop_in_frame``, three
bits beside the marks). The hop-fed context that completes its count with a
sample of label L reads its first slot in the mapper's basic frame L +
ceil(``TX_FILL`` / 15) + 3. When the count completes, the mapper, which runs
``TX_FILL`` words ahead of the framer, is less than ``TX_FILL`` / 15 + 2.5
basic frames past the start of basic frame L: the label is up to 1.1 basic
frames behind the core count, the last slot of a container is written 0.9
of a basic frame after its first word, and the hop path takes about 14
cycles (0.45 of a basic frame). The read frame thus lies 1 to 5 basic
frames ahead of the mapper, and labels modulo 8 name it.

The pairing holds only while the labels and the mappers count from the same
place, and two events move one of them without the other. A ``TMG_CTRL``
re-arm moves the core count and transmit timing to a new pulse while the
links stay released, and a pulse off the core count can align transmit
timing alone (after ``tx_rst_n`` alone), as can a core reset that leaves
transmit timing running. Both are handled at the labels:

* A link keeps its phase count running while released. At a strobe where
  the core count aligns again (``hf_align``) it takes the count's phase
  there, whole basic frames and remainder, off its labels, which are then
  those that a release under the new count would have given.
* ``frame_timing`` keeps the core count's place in 1/32 basic frame beside
  its count of thirds, without a divider, and ``tx_timing`` answers every
  frame event with its word count and whether it aligned (a toggle with
  held data, like the frame event). From an aligning answer the top sets
  the offset of transmit timing on the core count (``tx_offset``, eight
  bits to each partition): the core count's place at the pulse, or, where
  only the core count aligned, the answered words behind it. Each link
  gives its labels to the hop path less that offset, with the remainders
  compared, so the labels count on transmit timing.

The offset is exact to 1/32 basic frame where transmit timing aligned.
Where only the core count aligned, transmit timing answers an event within
a word of a boundary of 8 of its basic frames as on the boundary, so a
pulse on transmit timing gives the same offset at every core reset, and
only a pulse off it carries the word of crossing jitter. The pairing keeps
the margins above, and an arrival rule is no longer needed in ``link_ul``.

Labels and offset still change at different moments. A strobe that aligns
the core count moves the labels at once, the answer that sets the offset
comes back about 16 cycles after the pulse, and a label then needs up to
about 16 cycles to reach an uplink context (rx_demap, the ring port's FIFO,
the hop queues and three registers). After ``tx_rst_n`` alone the framers
align at the pulse's own strobe, and a mapper runs on the new transmit
timing while labels with the old offset are still on their way. A count
that completed in that window set its first read from a stale label, so
the hop kept a delay up to three basic frames away from the one that the
next start gave. Frame timing therefore sends a hold (``hop_hold``) for 64
cycles from every pulse that can align either count, twice the 32 cycles
of answer and path, and a hop-fed context whose count is not complete takes
no hop sample during it and counts again from a container start after it.
A context that has completed its count keeps its read frame, which the
same label and offset pair set before the pulse.
The cost is ring space: the first read comes up to five basic frames after
the count completes, where an arrival rule waits at most one, so a hop-fed
ring of n-slot containers keeps ``DELAY`` up to L - 6n. Three bits cross
the partition boundary each way and nine more come in, and each uplink
context holds a three-bit read frame. The label pins come last on the partition's core side
(``flow/fde_link/settings.tcl``): placed among the ``dl_*`` and ``hop_*``
pins, they move the pins after them by an odd count, which swaps Metal3 and
Metal5 for about 80 of them, and the top's global routing then overflows
across the bank field (GRT-0116, r14).

Units and pipelines
-------------------

All partition outputs leave a register and all inputs are registered on
entry, with one exception, the uplink read data (see
`Downlink lanes and the delay-memory read`_).

.. list-table:: Units of ``fde_link``
   :header-rows: 1
   :widths: 16 12 44 28

   * - unit
     - clock
     - function
     - pipeline
   * - rx_align
     - rx_clk
     - K28.5 search at all 40 bit offsets of the 80-bit window of the last
       two words, offset held while in sync
     - input register, aligned word
   * - rx_decode
     - rx_clk
     - four 8b/10b decoders, code and disparity errors
     - decoded word
   * - rx_frame
     - rx_clk
     - word and basic-frame position, hyperframe sync, HFN and BFN, control
       word taken out, hyperframe mark on word 1 of basic frame 0
     - framed word
   * - rx_buf
     - rx_clk, core_clk
     - 256-entry elastic and deskew buffer, 9-bit Gray pointers, mark with
       HFN and BFN behind a toggle, flush, release and deskew fill
     - write with pointer (rx), two synchronizer stages, read issue, SRAM
       read (core)
   * - rx_demap
     - core_clk
     - slots cut from the IQ words, each given to the lowest-numbered enabled
       context whose container covers it
     - sample register
   * - rx_ctx x CONTEXTS
     - core_clk
     - sample FIFO, ring write and read pointers, delay, fill count, tag and
       hop destination, writes from the first slot of the container, hop
       marks of each read
     - FIFO register
   * - dl_ring_port
     - core_clk
     - one write and one read per cycle on bank 2N, reads only in the
       link's parity cycle
     - partition output register
   * - tx_ctx x CONTEXTS
     - core_clk
     - DFE (by tag) or hop (by context number) samples into an eight-entry
       FIFO, ring in bank 2N+1, underflow and overflow, hop-fed count from a
       source container's first slot and reads from its own first slot
     - FIFO register
   * - ul_ring_port
     - core_clk
     - writes and mapper reads on bank 2N+1, read data captured at the pin
     - output register, capture register
   * - tx_map
     - core_clk
     - slots packed into 15 IQ words per basic frame, fill held at
       ``TX_FILL``, 3,840-word hyperframe count and mark, contexts run once
       the fill is reached after alignment, first slot of each container
       flagged
     - slot fetch, word register, buffer write with pointer
   * - tx_buf
     - core_clk, tx_clk
     - 256-entry buffer, 9-bit Gray pointers, mark behind a toggle
     - two synchronizer stages, read issue, SRAM read (tx)
   * - tx_framer
     - tx_clk
     - word count from ``tmg_tx_hf``, control words with HFN and BFN taken
       when each is chosen, IQ words in their slots, zero words until aligned
     - word register
   * - tx_encode
     - tx_clk
     - four 8b/10b encoders with running disparity
     - encoded word, output register
   * - rtd_capture
     - tx_clk
     - transmit and receive hyperframe starts stamped on the transmit word
       count, ``RTD`` returned to core as held data
     - stamp registers
   * - link_regs
     - core_clk
     - register slice, context settings, events, masks, ``link_irq``
     - request register, answer register

.. list-table:: Units of ``fde_top``
   :header-rows: 1
   :widths: 16 12 44 28

   * - unit
     - clock
     - function
     - pipeline
   * - frame_timing
     - core_clk
     - ``frame_pulse`` edge, 1,250,000-cycle frame count, hyperframe strobe
       ``tmg_hf`` from a count of thirds (25,000 thirds make 8,333 1/3
       cycles), ``tmg_dl_slot`` parity, frame toggle to ``tx_timing``
     - input register, edge register, strobe register
   * - tx_timing
     - tx_clk
     - 4,096-word hyperframe count with HFN and BFN, aligned to the first
       frame event and checked at each later one, ``tmg_tx_hf`` to all four
       partitions
     - toggle synchronizer, edge register, strobe register
   * - reg_port
     - core_clk
     - request and acknowledge protocol, block decode, ``cfg_`` slice per
       link, answer select, ``reg_irq``
     - input register, slice request, answer register
   * - dm_xbar
     - core_clk
     - eight banks, a 2:1 select in each downlink pair's channel, lane and
       hop registers with tag, destination and hop marks carried along
     - bank read, select into the lane and hop registers
   * - dfe_port
     - core_clk
     - downlink skid of two entries per lane (bypassed while ready is high),
       drop counters per tag, uplink dispatch by lane, ``dfe_ul_ready``
     - skid, output register; input register, dispatch register
   * - hop_switch
     - core_clk
     - hop registers to the uplink contexts of the destination link one
       cycle later, links 0 and 1 first, four-entry queue per link, samples
       with their marks
     - queue register
   * - clock muxes
     - each clock
     - one ``clk_mux`` behind each functional clock pin, ``scan_clk`` when
       ``test_mode`` is 1
     - none
   * - reset synchronizers
     - each clock
     - one ``rst_sync`` per domain, ``sync_bit`` for each foreign reset
     - two stages

Rx latency
----------

From the SerDes pin to the DFE port, with the programmed delay and the
deskew fill left out, the limit is 5 ``rx_clk`` plus 15 ``core_clk`` cycles,
5 x 16.276 + 15 x 8.000 = 201.38 ns. The stages are spent as follows.
Any stage added later must come out of the spare.

====  =============================================  ========  ======  ===========
step  stage                                          clock     cycles  total (ns)
====  =============================================  ========  ======  ===========
1     input register                                 rx_clk    1       16.28
2     comma alignment                                rx_clk    1       32.55
3     8b/10b decode                                  rx_clk    1       48.83
4     frame position                                 rx_clk    1       65.10
5     buffer write with its Gray pointer             rx_clk    1       81.38
6     two synchronizer stages and a settling stage   core_clk  3       105.38
7     read issue                                     core_clk  1       113.38
8     SRAM read                                      core_clk  1       121.38
9     demap                                          core_clk  1       129.38
10    context FIFO                                   core_clk  1       137.38
11    partition output register                      core_clk  1       145.38
12    delay-memory write, second of two samples      core_clk  2       161.38
13    read issue                                     core_clk  1       169.38
14    read with bank select                          core_clk  1       177.38
15    DFE output register                            core_clk  1       185.38
16    wait for the parity slot and in the skid       core_clk  2       201.38
17    spare                                          core_clk  0       201.38
====  =============================================  ========  ======  ===========

The delay-memory write takes one cycle, and a second one for the second of
two samples that finish in one IQ word, because bank port A writes one
sample per cycle. Only IQ word 15 of a basic frame completes two slots (bits
449 and 479 of the IQ block), and the control word that follows gives the
ring port a free cycle to catch up. This holds only while the buffer is
read one word at a time, so the mark word is read in the release cycle
itself. A later first read would leave a backlog that is read back to back,
fill the ring port's two-entry FIFO and drop a sample at the next double
slot.

The fifth ``rx_clk`` period also carries the Gray write pointer to its first
synchronizer flop. That takes at most 6.0 ns on the wire plus up to one core
period of phase, 14.0 ns of the 16.28 ns, which is why the Gray-bus bound is
also a latency bound.

The settling stage after the two synchronizer flops took the last spare
cycle. A receive reset clears the write pointer, and the cleared pointer
can leave its synchronizer an edge before ``rx_reset_seen`` leaves the
reset's own. Read one stage later, the pointer never shows the cleared
value before the reset stops the reads. No stage is left for the crossing.

Memories
--------

Link buffers
~~~~~~~~~~~~

Each partition has two 256x32 SRAMs. ``rx_buf`` is written on port A in
``rx_clk`` and read on port B in ``core_clk``. ``tx_buf`` is written on port A
in ``core_clk`` and read on port B in ``tx_clk``. Pointers are 9-bit Gray codes
through two-flop synchronizers, and full and empty come from the
synchronized pointers, as in the reference "Synchronous FIFO and Gray-code
asynchronous FIFO", section "Asynchronous FIFO with Gray Synchronization".

The receive buffer is sized for the skew. Storing only the 15 IQ words of a
basic frame, 256 entries span 256 / 15 = 17.07 basic frames, 4.44 us. A
skew of 4.2 us is 4.2 us x 61.44 Mword/s = 258 line words, of which 15/16
are IQ words. The earliest link then holds 242 entries more than the
latest. The few words of fill on the latest link and the view of the read
pointer on the write side, up to three ``rx_clk`` old, still fit in 256. The
rules for release and deskew are in Interface, section "Receive path".

Delay memory
~~~~~~~~~~~~

The delay memory is eight 512x32 banks, 4,096 samples in all. Each bank
belongs to one link and one direction. No two requests meet on a bank
port, because each bank has one writer on port A and one reader on port B,
both driven by the partition of that link. A sample takes data bits 29:0.

====  ============================  ==========================  ====================================
bank  contents                      port A and port B           read data goes to
====  ============================  ==========================  ====================================
2p    downlink rings of link p      ``u_linkp`` dl_wr, dl_rd    pair select, DFE lane and hop register
2p+1  uplink rings of link p        ``u_linkp`` ul_wr, ul_rd    ``u_linkp`` directly, no select
====  ============================  ==========================  ====================================

The contexts of a link share their bank by programmed base and length. Two
20 MHz carriers fill a bank at 256 samples each, which at 30.72 Msps is
8.33 us of delay. A link writes 61.44 Msps into its bank and reads the
same, which keeps each port busy in 61.44 / 125 = 49% of the cycles.

Largest delay
~~~~~~~~~~~~~

A downlink ring of L entries takes any ``DELAY`` from 1 to L - 1. An
uplink ring fed by the DFE keeps it from 6 to L - 6, and one fed by the hop
switch, with n slots, from 1 to L - n - 1. The margins are derived below.

* Downlink. The write of a sample and the read of the sample ``DELAY``
  before it leave the ring port in the same register and reach the bank at
  the same edge. The entry that is read is written again L - ``DELAY``
  samples later. A link writes its bank only in its own parity cycle, so
  that write comes at least two core cycles after the read. The skid
  buffer and the hop queue hold read data, not addresses, so a wait at the
  DFE lane cannot move a read past the next write, and the phase between
  the two links of a pair only moves the cycle in which both requests
  leave.
* Uplink. The context counts the samples in its ring. A write into a full
  ring is dropped with the overflow event, and a read is granted only for
  an entry whose write was granted before it. Both requests pass the same
  two registers to the bank and reach it in the order of their grants.

The uplink margin comes from the pace of the two ends. The mapper reads
the n slots of a container within about n words, once per basic frame,
while a DFE at the carrier rate delivers the same n samples evenly over 16
words. The fill therefore falls by up to n(16 - n)/16 samples during the
reads and rises by as much between them, at most 4 at n = 8. Whole samples
and the word timing of the reads add up to two more. The count starts at
the write that brings the fill to ``DELAY``, which can fall anywhere in
that swing, so ``DELAY`` must stay six samples clear of both ends of the
ring. A 20 MHz stream in 256 entries still gets 250 samples, 8.1 us.

A hop-fed context counts ``DELAY`` from the first slot of a source
container, but its reads wait for the first slot of its own container,
which can come up to a container later. Its ring must then hold ``DELAY``
samples, the n samples of one more container and one sample in flight,
which leaves ``DELAY`` up to L - n - 1.

Sizing
------

``CONTEXTS`` (contexts per link and direction) is the one sizing constant,
set in ``fde_pkg`` and not overridden at any instance. It was planned at 10
and is accepted from 2 to 12. The rule is to set it to the value that
comes nearest 136,000 cells over all levels at the first synthesis.

The first synthesis of the full RTL gave these counts for the whole design
in one netlist (run record "First synthesis count"):

==========  ========  =========  ===========
CONTEXTS    cells     registers  cell area
==========  ========  =========  ===========
2           42,384    10,929     0.83 mm2
10          95,357    23,473     1.84 mm2
12          108,686   26,608     2.10 mm2
==========  ========  =========  ===========

One step of ``CONTEXTS`` moves the block by about 6,650 cells. Even the
largest accepted value stays 27,000 cells below 136,000, so ``CONTEXTS``
is 12. The planning estimates are corrected to the measured figures: a
partition holds about 25,400 cells at first synthesis (not 28,000), the
top's own logic about 6,300 (not 24,000), and the block about 108,700 cells
and 2.1 mm2 of cells (not 136,000 and 2.4 mm2). With the mends of releases
2.1 to 2.4 (RTL freeze), and synthesis at high effort, the partition
synthesizes to 25,348 cells and the top's own logic to 6,702 (run r17), so
the estimates stand at 25,350, 6,700 and about 108,100 cells for the
block. At 2 the block is about 42,000 cells, not 88,000. The design was neither padded nor cut to meet the estimate. The
top's own logic is small because its units (frame timing, register port,
bank crossbar, DFE port and hop switch) hold little state beyond their
pipelines.

Clocks and modes
----------------

==============  =========  =========  ==================================  ==========  ======================
clock           frequency  period     source and pin                      setup unc.  reaches
==============  =========  =========  ==================================  ==========  ======================
``core_clk``    125 MHz    8.000 ns   system PLL, south edge              0.240 ns    top, all partitions
``rx_clkN``     61.44 MHz  16.276 ns  SerDes lane N, notch edge           0.488 ns    partition N
``tx_clk``      61.44 MHz  16.276 ns  SerDes transmit PLL, notch corner   0.488 ns    top, all partitions
``scan_clk``    25 MHz     40.000 ns  tester, south edge                  1.200 ns    everything, shift only
==============  =========  =========  ==================================  ==========  ======================

Hold uncertainty is 0.05 ns on all clocks, and cells and nets carry 5% OCV
derates, early and late. The functional clocks are asynchronous to each
other.

There are two modes, set by case analysis.

* ``func``: ``test_mode`` and ``scan_en`` are 0. The clock muxes pass the
  functional clocks and the clock gates follow their enables.
* ``shift``: ``test_mode`` and ``scan_en`` are 1. Each ``clk_mux`` selects
  ``scan_clk``, the clock gates are open and the internal resets follow
  their pins.

The partition has no ``scan_clk`` port. Its constraints create ``core_clk``,
``rx_clk`` and ``tx_clk`` on its clock ports in ``func`` and one clock,
``scan_clk``, on all three ports in ``shift``.

Crossings
---------

Most crossings lie inside a partition. The top has only the reset
synchronizers and the four timing signals between ``frame_timing`` and
``tx_timing``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - crossing
     - direction
     - scheme
   * - ``rx_buf`` write pointer
     - rx_clk to core_clk
     - 9-bit Gray code, two-flop synchronizer
   * - ``rx_buf`` read pointer
     - core_clk to rx_clk
     - 9-bit Gray code, two-flop synchronizer
   * - receive mark with HFN and BFN
     - rx_clk to core_clk
     - held data behind a toggle
   * - comma locked, in sync
     - rx_clk to core_clk
     - level, two-flop synchronizer
   * - receive events
     - rx_clk to core_clk
     - toggle per event
   * - ``tx_buf`` write pointer
     - core_clk to tx_clk
     - 9-bit Gray code, two-flop synchronizer
   * - ``tx_buf`` read pointer
     - tx_clk to core_clk
     - 9-bit Gray code, two-flop synchronizer
   * - transmit mark
     - core_clk to tx_clk
     - held data behind a toggle
   * - transmit aligned, underflow event
     - tx_clk to core_clk
     - level and toggle
   * - transmit reset, as the gate of the ``RTD`` stamp and underflow
       toggles
     - tx_clk to core_clk
     - level, two-flop synchronizer
   * - receive hyperframe start for ``RTD``
     - rx_clk to tx_clk
     - toggle
   * - ``RTD`` value
     - tx_clk to core_clk
     - held data behind a toggle
   * - frame event (top)
     - core_clk to tx_clk
     - toggle, carried once for all links
   * - re-arm from ``TMG_CTRL`` (top)
     - core_clk to tx_clk
     - toggle
   * - transmit timing aligned, frame event off the count (top)
     - tx_clk to core_clk
     - level and toggle
   * - another domain's reset
     - between any two domains
     - two-flop synchronizer on both edges, synchronous clear

Every Gray pointer bus must reach its first synchronizer flop within 6.0 ns
of the launching edge, with at most 1.0 ns between its bits. The
constraints bound each crossing and asynchronous input with
``set_max_delay -ignore_clock_latency`` of at most 6.0 ns and remove its
hold check with ``set_false_path -hold``. Clock groups and full
false paths are not used because they would remove the bound. We measure
the spread with our flat-timing script over both levels.

A toggle receiver passes its toggle through two stages and detects the
edge one stage later. Its events are gated off while either domain is in
reset and until the synchronizer and the edge register have settled after
the later release, so the first event after a reset is a real flip of the
toggle. This keeps ``tx_rst_n`` alone from producing a false 10 ms event in
``tx_timing``, whose synchronizer restarts from 0 while the core's toggle
may stand at 1.

A sender that enters reset can flip its toggle, because the toggle is
cleared by that reset. The flip and the raw reset both reach the receiver
within 6.0 ns, less than one period of any receiving clock, so the
receiver's first stage can take the flip one edge before the reset's
synchronizer takes the reset, and no earlier. Every toggle edge is
therefore taken one stage after its synchronizer, where the sender's reset,
brought in through a two-stage synchronizer of its own, already masks it:

* ``rx_reset_seen`` for the receive mark and the receive events;
* ``rx_up`` for the receive hyperframe start of ``RTD``;
* ``tx_up`` for the ``RTD`` stamp and the underflow event;
* ``core_up`` for the transmit mark, ``core_run`` for the frame event and
  ``tx_run`` for the frame event off the count.

A status that crosses back later (``tx_active``, ``core_active``) only
keeps the settling after a release from looking like an event.

Held data is written before its toggle flips and stays unchanged until the
next flip, at least one hyperframe later. The held words of the receive
mark, the ``RTD`` stamp, the transmit mark and the frame event have no
reset, so a sender reset just after a flip cannot change them before they
are taken.

In RTL simulation ``sync_bit`` takes a level or a reset 0.5 ns late and a
toggle (parameter ``TOGGLE``) at once, so a testbench that drops a reset
less than 0.5 ns before a clock edge gets the one-edge lead that the 6.0 ns
bound allows. Synthesis ignores the delay, and netlists run without it.

Resets
------

Each domain has one reset, asserted asynchronously and released through a
``rst_sync`` on the second edge of the domain's clock. Only the domain's
reset acts asynchronously on its flops. Where another domain's reset must clear
something (the far half of a buffer, a toggle receiver), the raw reset is
brought in through a two-stage ``sync_bit`` on both edges and acts as a
synchronous clear, so that running logic is not disturbed between its
clock edges.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - reset
     - asynchronous on
     - synchronous clear in other domains
   * - ``core_rst_n``
     - all core flops of the top and of the partitions, contexts, skid
       buffers, frame timing, the core halves of all link buffers
     - ``rx_clk`` half of each ``rx_buf`` with its read-pointer synchronizer
       (words dropped at the buffer), ``tx_clk`` half of each ``tx_buf``
       (zero IQ words), toggle receivers in ``tx_clk``
   * - ``rx_rst0_n`` to ``rx_rst3_n``
     - the receive domain of link N (align, decode, frame, write half of
       ``rx_buf``)
     - core half of link N's ``rx_buf`` and its other toggle receivers in
       ``core_clk``, downlink contexts of link N, receive toggle of its
       ``rtd_capture`` in ``tx_clk``
   * - ``tx_rst_n``
     - the transmit domain of all links (read half of ``tx_buf``, framer,
       encoder, ``rtd_capture``) and ``tx_timing``
     - core half of each ``tx_buf``, all uplink contexts, toggle
       receivers in ``core_clk``

The minimum length of each reset is three periods of the slowest clock it
must clear. All three kinds clear something in a 16.276 ns domain, which
gives 3 x 16.276 = 48.8 ns, rounded up to 49 ns. A two-stage synchronizer in that
clock then samples the reset on at least two edges at any phase and holds
its clear for at least one cycle. All clocks must run during a reset.

In the two or three cycles before the synchronous clear arrives, the far
half of a buffer can still act on a pointer that has jumped to zero. It
moves at most three words of a stream that is about to stop. On the
receive side the contexts restart from an empty ring and none of those
words reaches the DFE. On the transmit side they are the next words of the
stream that was running.
What each port shows while a reset is held and after it ends is given in
Interface, section "Resets".

Downlink lanes and the delay-memory read
----------------------------------------

DFE lane 0 carries links 0 and 1, and lane 1 carries links 2 and 3. Links 0
and 2 read their banks in even core cycles and links 1 and 3 in odd ones,
paced by ``tmg_dl_slot``. Each link still gets 62.5 M reads/s against 61.44
Msps. The banks stand in facing pairs with their pin edges towards a
shared channel. The 2:1 select of each downlink pair sits in that channel,
follows the cycle parity and feeds the pair's DFE lane register and hop
register, both placed in the channel. Each lane then carries at most one
sample per cycle, 122.88 of 125 Msps.

The read from the bank clock to the lane register must complete in one
core cycle at the slow corner.

=====================================================  =======
term                                                   ns
=====================================================  =======
clock period                                           8.00
setup uncertainty                                      0.24
B_DOUT clock-to-output into one buffer, 5% derate      6.98
one buffer and the 2:1 select, 5% derate               0.30
setup of the capturing scan flop                       0.30
slack                                                  0.18
=====================================================  =======

The 6.98 ns holds for a B_DOUT load of about 0.03 pF. At the 0.064 pF
limit of the pin the slow table of the kit gives 6.70 ns, 7.03 ns derated, which leaves
0.13 ns. For that reason the select's buffer is placed at the macro pins.
Nothing else may sit on this path and each run reports its slack. The
routed top read it 0.40 ns late with the banks' clock pins as deep in the
tree as the capture registers, so the banks' read clocks (``B_CLK``) now
lead the rest of the tree by 0.5 ns. The table leaves out the late derate
on the capture clock's own branch and the wire from the channel, which
together cost about 0.58 ns. With the lead, the routed top reads +0.67 ns
on this path, its worst setup path (r08). The clock-tree step builds that lead,
and the write clocks (``A_CLK``) stay at the depth of the other sinks, since
the write data comes from the partitions. The lead counts in the 0.8 ns
skew limit.

The uplink read data is registered beside its bank in the top, in the same
way, and reaches its partition one core cycle later from that register. The
first layout took it straight from B_DOUT into the partition, which left
0.48 ns for the wire, a buffer and the capture clock's lateness, and the
routed partition could not meet both setup at the slow corner and hold at
the fast one. The register costs one core cycle of uplink delay, which no
limit bounds, and gives the partition's ``ul_rd_data`` pins the 5.0 ns budget
of the other core inputs. The 256x32 SRAMs give 5.25 to 5.57 ns, which
leaves about 1.8 ns inside the partition.

Floorplan
---------

The outline below is the one that the layout scripts build from release
2.0 on (``flow/fde_top/settings.tcl`` and ``flow/fde_link/settings.tcl``).
It is arrangement A of the outline trials with the DFE pins split by lane
(trial r11c) and long wires buffered at placement (trial r11i), from run
record "Outline at 62%, fourth attempt". The outlines that came before it
are kept under `Earlier outlines`_. Where the top's cells stand was
measured on the placed database of the release build (r12), and trial
r11i's placed database shows the same arrangement of units.

Outline
~~~~~~~

The outline is an L, the bounding rectangle less its north-west corner
where the SerDes sits. The notch is a blockage on every layer, with no
rows, cells, grid or wires. The bounding box is 2,605.44 um (x) by
3,144.66 um (y), 8.193 mm2, and the notch 987.36 by 1,512.96 um, 18.2% of
it. The L is 8.193 - 1.494 = 6.699 mm2, within the 7 mm2 allotment. The
notch's east edge is the one free size, and each micron that it moves east
adds the 1,632 um height of the south leg to the L.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - stack
     - parts (um)
     - total (um)
   * - south leg, south to north
     - 10.08 margin, 782.46 ``u_link0``, 25.2 channel, 782.46 ``u_link1``,
       31.5 setback to the notch
     - 1,631.7
   * - north leg, west to east
     - 987.36 notch, 20.16 setback, 782.46 ``u_link2``, 25.38 channel,
       782.46 ``u_link3``, 7.62 margin
     - 2,605.44
   * - east of the notch, south to north
     - 1,610.28 to the north leg, 1,500 ``u_link2`` and ``u_link3``, 34.38
       margin
     - 3,144.66
   * - elbow, west to east
     - 30.24 margin, 1,500 ``u_link0`` and ``u_link1``, 112.8 column,
       474.54 uplink bank pairs, 5.46 gap, 474.54 downlink bank pairs, 7.86
       margin
     - 2,605.44
   * - elbow, south to north
     - 30.24 south strip, 685.49 lower bank row, 50.03 band, 685.49 upper
       bank row, 159.03 strip above the banks
     - 1,610.28

Partitions
~~~~~~~~~~

A partition is 1,500 x 782.46 um. Its 25,000 synthesized cells (release
2.2, at high synthesis effort), with scan, ties and repair, fill 64.7% of
its rows at placement, inside the 57 to 65% band around the 62% target.
The rows reach the die on the west, south and east sides and stop one row
short of the north side, where the SerDes pins on Metal4 would short to
the supply vias of a row at the edge. Its two SRAMs stand side by side
along the south long side with their pins facing north, with a halo of
5 um over the pin edge and 10 um at the ends. The SerDes pins
are on the west part of the north long side. The 334 core-side pins lie on
the east short side, 20 to 158 um from its south end beside the SRAMs, in
this order from the south: uplink ring port, downlink ring port, DFE
inputs, hop inputs, core clock and timing, register slice, resets and
test. The three clock domains meet in the band along the SRAM pins, and
the Gray pointer registers and their synchronizers are placed in that band
next to the ports they serve.

``u_link0`` and ``u_link1`` sit in the south-west leg in orientation N
(origins 30.24, 10.08 and 30.24, 817.74), ``u_link1`` under the notch.
Their core pins face east onto the column beside the bank field, at ``y``
= 30 to 168 um and 838 to 976 um. ``u_link2`` and ``u_link3`` stand in the
north-east leg in orientation MYR90, written FE in DEF (north side to the
west, east side to the south), at 1,007.52, 1,610.28 and 1,815.36,
1,610.28. This turns their SerDes pins towards the notch or the lane
channel and their core pins down onto the strip above the banks, at ``x``
= 1,632 to 1,770 um and 2,440 to 2,578 um, with the uplink ring port at the
east end. The channels between partitions are 25.2 and 25.38 um wide.

Elbow and banks
~~~~~~~~~~~~~~~

The elbow is the region east of ``u_link0`` and ``u_link1`` and south of
``u_link2`` and ``u_link3``, 1,075.2 um wide and 1,610.28 um high. The bank
field fills its east part. The four bank pairs stand two by two, links 0
and 1 in the lower row (``y`` = 30.24 um) and links 2 and 3 in the upper
row (``y`` = 765.76 um), with the uplink pairs (banks 1 and 3, 5 and 7) in
the west column (``x`` = 1,643.04 um) and the downlink pairs in the east
one (``x`` = 2,123.04 um). Each pair faces its 35 um channel, the west bank
turned R90 and the east one MXR90, so that equal bits face each other
across the channel. The columns stand 480 um apart, eight strap pitches,
so that every pair channel lies alike on the TopMetal1 grid. The banks
block Metal1 to Metal4, so a wire passes the field only east-west on
Metal5, through a pair channel or round its edges.

The top's rows lie where the data runs between the partitions' core pins,
the banks and the pins of the top:

* the column, 112.8 um between the core side of ``u_link0`` and ``u_link1``
  and the bank field
* the strip above the banks, 159 um between the upper bank row and the core
  side of ``u_link2`` and ``u_link3``
* the four pair channels, where the read data leaves the banks
* the 50 um band between the bank rows, and the 30 um strip under the lower
  row, which carries the south pins that lie under the west column
* the setbacks along the notch and the north margin, kept for the lanes'
  port and hold buffers

The table gives the cell area of each of the top's units in these regions
at placement of the release build (r12). Registers carry the name of their
unit, and the logic that synthesis left without a hierarchical name is
counted with the unit that most of its neighbours on the netlist belong
to. The pair channels are counted together, and "other" is the south
strip, the notch setbacks and the north margin. All but one of the tie
cells serve the banks' BIST, mask and unused data inputs.

==================================  ======  ======  ======  ======  =====  ======  =======
unit, um2                           column  strip   pairs   band    other  cells   area
==================================  ======  ======  ======  ======  =====  ======  =======
``hop_switch``                      15,417  45,672  5       .       .      2,485   61,094
``dfe_port``                        18,964  11,605  415     8,466   .      1,538   39,450
``dm_xbar`` selects and registers   2,769   4,102   13,091  27      .      845     19,989
tie cells                           .       7       14,958  22      .      2,065   14,987
``reg_port``                        6,920   196     .       .       .      239     7,116
``frame_timing``                    6,837   .       .       .       .      345     6,837
``tx_timing``                       2,310   1,446   .       .       .      152     3,756
clock muxes, reset synchronizers    263     71      .       .       100    15      434
port buffers                        704     494     537     .       2,589  594     4,324
placement buffers                   11,013  8,158   3,890   2,446   2,040  3,396   27,546
all                                 65,197  71,750  32,897  10,961  4,729  11,674  185,533
==================================  ======  ======  ======  ======  =====  ======  =======

Each downlink pair channel holds the read side of its pair, the 2:1 select
and the 30 sample bits of the lane register in one file level with the
``B_DOUT`` pins (``y`` = 30 to 680 um in the lower channel), as the read
budget in `Downlink lanes and the delay-memory read`_ requires. Each uplink
channel holds the return registers of its two links in the same way. Every
channel also holds the tie cells of its two banks, about 515, and the
lower downlink channel holds the 74 port buffers of DFE lane 0 as well.

The column serves ``u_link0`` and ``u_link1`` and holds most of the units
that all four links share. From the south:

* the core clock mux near the ``core_clk`` pin, and the register port's
  request registers (address and write data, ``y`` = 117 to 178 um) between
  the south register pins and the register slice of ``u_link0``
* the DFE port's drop counters per tag, masks and events (``y`` = 240 to
  750 um)
* the DFE port's lane-0 uplink register (``y`` = 386 to 491 um), level with
  the lane-0 pins and between the DFE inputs of ``u_link0`` and ``u_link1``
* the register port's answer registers, spread over ``y`` = 330 to
  1,130 um
* frame timing, its count of thirds and hyperframe strobe at ``y`` = 756 to
  956 um beside the timing pins of ``u_link1`` and its BFN count and frame
  event registers at 1,370 to 1,420 um
* the hop queue of link 0 (``y`` = 950 to 1,370 um), the read-side
  registers of pair 0 (tag, hop destination and valid, ``y`` = 975 to
  1,385 um) and the core reset synchronizer
* transmit timing with its synchronizers and the transmit reset
  synchronizer (``y`` = 1,406 to 1,474 um), in the corner where the column
  meets the strip

The strip serves ``u_link2`` and ``u_link3`` and holds most of the hop
switch. It holds the hop queues of
links 1, 2 and 3 (``x`` = 1,536 to 1,874, 1,718 to 2,011 and 2,107 to
2,456 um), the read-side registers of pair 1 (``x`` = 2,108 to 2,373 um)
and the read-slot parity registers. At its east end, under the DFE inputs
of ``u_link3`` (``x`` = 2,504 to 2,519 um), stand the DFE port's lane-1
downlink skid buffer (``x`` = 2,404 to 2,584 um, ``y`` = 1,459 to
1,531 um) and its lane-1 uplink register (``y`` = 1,535 to 1,576 um),
beside the lane-1 pins. The band between the bank rows holds the lane-0
downlink skid buffer (107 of its 110 registers, ``x`` = 2,125 to 2,475 um)
at the north end of the lower downlink channel, whose lane register feeds
it.

The hop queues of links 0 and 1 stand 0.5 to 1.3 mm from the hop inputs of
their partitions, near the pair hop registers that feed all four queues.
Those wires, the wires from the strip to the south pins and the shared
register write path from the column to ``u_link2`` and ``u_link3`` run
1.4 mm and more, so placement buffers every wire longer than 700 um
(601 buffers, 4,453 um2 in r12). In r11c, without that bound, two long
wires ended over the slew limit at sign-off.

The rx clock muxes of lanes 0 and 1 stand under the notch and those of
lanes 2 and 3 in the setback east of it, and the transmit clock mux beside
the notch corner. The only way from the notch's setbacks to the elbow is the
10.08 um gap between ``u_link1`` and ``u_link2``, now 523 um long (354 um
in the 1.1 L), which offers 48 tracks on Metal3 and Metal5. The transmit
clock, the scan clock to the rx and transmit muxes and the lane buffers'
nets share it. The setback east of the notch is 20.16 um (30.24 um in the
1.1 L), four rows with the halo. Both routed without a violation in r11c
and r11i.

Pins and lane channels
~~~~~~~~~~~~~~~~~~~~~~

The lane pins follow lane order around the notch. Lane 0 is at the west
end of the notch's south edge, lane 1 over ``u_link1``, ``tx_clk`` at the
notch corner, lane 2 over ``u_link2`` and lane 3 at the north end of the
notch's east edge, packed at the Metal3 pitch. Pins on the notch's south
edge are on Metal4 and those on its east edge on Metal3. MYR90 mirrors a
partition's pin order, and the pin-order script writes lanes 2 and 3
mirrored to match. The lanes' port buffers stand in the setbacks along the
notch, 160 for lanes 0 and 1 under it and 160 for lanes 2 and 3 east of it
and in the north margin (r12).

Lanes 0 and 3 reach the far partition of their leg through the top: lane 0
down the west margin and east through the channel between ``u_link0`` and
``u_link1``, lane 3 along the north margin and down the channel between
``u_link2`` and ``u_link3`` (``x`` = 1,789.98 to 1,815.36 um). These strips
have no rows, and the one between ``u_link0`` and ``u_link1`` stays free of
rows up to the bank field at ``x`` = 1,643.04 um, so no strap vias or cells
stand in the way of a lane's 81 wires. The global router keeps back only a
tenth of their Metal2 and Metal3, against 0.3 elsewhere. East of the lane-3
channel the north margin takes no buffers, because a buffer over
``u_link3`` would send its lane's wires back and forth through the margin.
The lane wires run up to 1.6 mm, so the partition drives its 40 transmit
outputs from ``sg13g2_buf_8`` port buffers, which the repairs keep.

Since the lane strips have no rows, a lane wire has cells only at its ends
and cannot take a repeater. The antenna diode that stands in for a
partition output's driver therefore goes beside the top's port buffer of a
lane wire, because the nearest free row can lie 1.1 mm along the channel.
In r16 the diodes of the lane-0 and lane-3 transmit wires stood on such
rows, and a lane-0 wire ran out to its diode and back, 2.4 to 3.8 mm in
all, with 3.03 ns of slew at its port buffer against 2.507 ns. Global
routing then repairs slew and capacitance once more, with 40% of each limit
in hand, while new buffers still find rows near their nets.

The DFE port's 146 pins stand on the east edge in two groups, each level
with the logic of its lane. Lane 0 carries links 0 and 1, whose downlink
samples leave the lane register in the lower downlink pair channel. Its
pins, together with the valid bits of both lanes and the two ready pins,
76 in all, are centred at ``y`` = 400 um (368 to 431 um), level with the
lower bank row. Their wires cross bank 2 on Metal5 to the 74 port buffers
in that channel at the same height, and the uplink ones go on west over the
lower row to the lane-0 uplink register in the column. Lane 1 carries links 2 and 3. Its
70 pins are centred at ``y`` = 1,530 um (1,501 to 1,559 um), level with the
strip above the banks, where its skid buffer, its uplink register and its
port buffers stand beside them. With all DFE pins in one group at ``y`` =
1,500 um (r11a), 874 nets had to cross the line between ``u_link0`` and
``u_link1`` against 602 tracks. With lane 0 at the lower row no overflow is
left (r11c).

================  ====================================================  =====
edge              pins                                                  count
================  ====================================================  =====
notch             4 x (40 rx, 40 tx, ``rx_clkN``) and ``tx_clk``        325
east              DFE lane 0 with the valid and ready pins 76 at        146
                  ``y`` = 400 um, lane 1 70 at ``y`` = 1,530 um
south             register port 84, ``frame_pulse``, clocks and         143
                  resets 8, test 50
================  ====================================================  =====

Utilization and area
~~~~~~~~~~~~~~~~~~~~

Utilization is standard-cell area (scan, clock and repair cells included,
fill, decap and taps left out) over the area of the rows. The floorplan
lays rows only where standard cells may go, so an area without rows is a
routing channel, and each channel's width is derived below from what runs
through it. Our floorplan check measures utilization on the rows and the
outline on the L, because the sign-off figure counts the bounding box.

The outline that the 62% target gives is the partitions and banks with
their halos, rows for the top's own cells at 62%, the channels and the edge
margins:

==================================  ==========  ==============================================
region                              mm2         derivation
==================================  ==========  ==============================================
partitions with their halos         4.79        4 x 1.510 x 0.792
banks with their halos              1.28        8 x 0.695 x 0.230
rows for the top's own cells        0.29        0.18 mm2 of placed cells at 62%
lane channels and setbacks          0.15        the four strips below
edge margins                        0.04        core to die, all round
L outline at 62%                    6.55
==================================  ==========  ==============================================

With a notch of a fifth, the bounding box of that L is 6.55 / 0.8 = 8.2 mm2.
The specification's limits hold the bounding box to 8.2 mm2 at the top and
to 1.19 mm2 at the partition, which is the partition's own 62% outline
(1,500 x 782.46 um = 1.174 mm2 holds its cells at 63.0% of its rows). Our
check also holds the L to 7.0 mm2 and to the 62% outline (macros with
halos, declared channels, margins and rows for the cells at 62%, where the
strips under a row height beside a halo count with the macro), and the
notch to 18 to 22% of the box. A box of 8.2 mm2 with an 18% notch leaves an
L of 6.72 mm2 at most.

The locked cell limits are twice the first synthesis's counts, 50,000 for
the partition and 12,500 for the top's own logic.

The lane channels carry 81 wires each. Lane 0 runs down the west margin on
Metal2 and Metal4, where 27.8 um give 2 x 57 tracks at the 0.48 um pitch,
and east between ``u_link0`` and ``u_link1`` on Metal3 and Metal5, where
25.2 um give 2 x 60 tracks at 0.42 um. Lane 3 runs along the north margin
on Metal3 and Metal5 and down the 25.38 um between ``u_link2`` and
``u_link3`` on Metal2 and Metal4, which gives 2 x 52 tracks. The global
router keeps back a tenth of Metal2 and Metal3 there and 0.15 of Metal4 and
Metal5, which leaves 93 to 104 tracks for 81 wires.

The released outline meets the specification's box of 8.2 mm2 with
8.193 mm2, its notch is 18.2% of the box and its L of 6.699 mm2 is within
the 7 mm2 allotment. It misses the other two outline targets. On the
release build's placement (r12) the floorplan check finds the top's rows
at 37.6% (185,533 um2 of cells on 492,998 um2 of rows) against the 62%
target (band 57 to 65%), and the L at 6.699 mm2 against 6.501 mm2 for its
62% outline, which counts the built lane channels (0.104 mm2) where the
table above allows 0.15 mm2. Trial r11c, without the wire-length buffers
of r11i (about 4,400 um2 of cells), read 36.4% and 6.492 mm2. Both stay
listed as misses in ``signoff/pending`` with the cause found in run record
r11: four attempts were made, and rows near 62% overflow global routing at
the bank field's north edge (see `Outline at 62%`_ and `Fourth
attempt`_).

The rows are used as follows at placement (r12):

================================  =========  ======  =========  =========
region                            rows um2   cells   cells um2  rows used
================================  =========  ======  =========  =========
column                            145,708    3,795   65,197     44.7%
strip above the banks             153,879    3,856   71,750     46.6%
four pair channels                67,123     2,867   32,897     49.0%
band between the bank rows        36,887     565     10,961     29.7%
south strip                       18,514     146     1,363      7.4%
notch setbacks and north margin   70,887     445     3,366      4.7%
all                               492,998    11,674  185,533    37.6%
================================  =========  ======  =========  =========

The column and the strip hold 74% of the cells' area at 45 to 47% of
their rows. The setbacks and the south strip hold little beyond the
buffers of the lanes and of the south pins.

Earlier outlines
~~~~~~~~~~~~~~~~

The L of release 1.1
^^^^^^^^^^^^^^^^^^^^

Releases 1.0 and 1.1 were built on a wider L, which had replaced a first
cut of 2.86 by 3.06 mm once the partition had been placed at its real
size. Its bounding box is 2,773.92 um (x) by 3,144.66 um (y) and its notch
1,145.76 by 1,512.96 um, 19.9% of it. The L is 8.723 - 1.733 = 6.99 mm2
(6.9895 mm2), 0.0105 mm2 under the allotment, which is about 6 um of the
notch's east edge.

.. list-table::
   :header-rows: 1
   :widths: 30 56 14

   * - stack
     - parts (um)
     - total (um)
   * - south leg, south to north
     - 10.08 margin, 782.46 ``u_link0``, 25.2 channel, 782.46 ``u_link1``,
       31.5 setback to the notch
     - 1,631.7
   * - north leg, west to east
     - 1,145.76 notch, 30.24 setback, 782.46 ``u_link2``, 25.38 channel,
       782.46 ``u_link3``, 7.62 margin
     - 2,773.92
   * - east of the notch, south to north
     - 1,610.28 to the north leg, 1,500 ``u_link2`` and ``u_link3``, 34.38
       margin
     - 3,144.66

The partitions stood as in the released outline but for ``u_link2`` and
``u_link3``, at 1,176.0, 1,610.28 and 1,983.84, 1,610.28. The bank pairs
stood at ``x`` = 1,751.52 and 2,291.52 um and ``y`` = 30.24 and 725.76 um,
their columns 540 um apart, nine strap pitches. The plan put ``dfe_port``
next to the downlink pairs on the east edge and ``reg_port``,
``frame_timing`` and ``tx_timing`` along the south edge. The DFE pins stood
in one group of 2 x 73 centred at ``y`` = 1,500 um. The lane-3 channel lay
between ``x`` = 1,958.46 and 1,983.84 um, and the rows between ``u_link0``
and ``u_link1`` were taken out up to ``x`` = 1,751.52 um.

The 1.1 L missed the target. At placement its rows held the top's 0.18 mm2
of cells at 23.2%, the L was 6.99 mm2 against 6.50 mm2 for the 62% outline
of its own macros and channels, and the box was 8.72 mm2 against 8.2 (r08).
All three were listed. The check's 6.50 mm2 counted the built lane channels
(0.10 mm2) where the derivation allows 0.15 mm2.

Outline at 62%
^^^^^^^^^^^^^^

Three arrangements were laid out to reach 62% in a box of 8.2 mm2, each
judged at placement and global routing with the partition as built (run
record "Outline at 62%"). Each kept the partitions' pin sides, since a
partition that turns its SerDes side to the notch has its core side on a
fixed neighbouring side, and four partitions cannot all face the notch in
such a box (both notch edges would need 1.59 mm).

==========================================  =======  ======  ===========  ==========================================
arrangement                                 box mm2  notch   utilization  global route
==========================================  =======  ======  ===========  ==========================================
A: the 1.1 L with the elbow narrowed,       8.19     18.2%   62.8%        1,306 nets across the bank field's top
the banks two by two in turned pairs                                      edge, 754 tracks; 20% of the die over
                                                                          capacity
Z: ``u_link2`` and ``u_link3`` east of      8.19     18.1%   45.5%        996 nets across the bank field's top
``u_link1`` and level with the banks,                                     edge, 764 tracks; 5% of the die over
upright bank pairs two by two, rows                                       capacity
beside the partitions and above the banks
Z with the west column left as a channel    8.19     18.1%   60.5%        1,732 nets, 946 tracks; 14% over
H: the top's logic between two bank         8.19     18.1%   43.3%        1,335 nets, 737 tracks; 7% over
columns, reached over the banks on Metal5
==========================================  =======  ======  ===========  ==========================================

None of them routes. In each, the partitions and banks with their halos
take 6.07 mm2 of the at most 6.72 mm2, and the lanes, their setbacks and
the edge margins another 0.2 mm2. That leaves 0.45 mm2 for the top's own
cells and for every wire between the blocks: 1,300 partition core pins,
720 bank pins and 240 DFE and register pins meet there. The bank field,
about 1.0 by 1.4 mm in any of them, blocks Metal2 to Metal4, so the wires
between the partitions and the top's logic must pass through strips of
40 to 150 um beside it, and the global router finds 23 to 45% fewer tracks
across its edges than nets that must cross them. Fewer rows only moves the
shortage, because rows at 62% and the channels share the same strips.

The cause lies in the 62% outline itself: its 0.15 mm2 of channels is what
the lanes and setbacks alone take, and it leaves nothing for the wiring
between the partitions, the banks and the top's logic. The 1.1 L has
0.58 mm2 of strips beside its bank field, 0.27 mm2 more than arrangement A,
and it routes, so it stayed the layout of release 1.1. Inside 8.2 mm2 the
strips could only grow if the partitions shrank, and a partition already
holds its cells at 63% of its rows.

Fourth attempt
^^^^^^^^^^^^^^

The fourth attempt was free to change what the first three held fixed:
the partition's shape, its pin sides and its core pins, the banks, the
pins of the top and the partition's interface. Its trials are run record
"Outline at 62%, fourth attempt" (r11). The paper and the trials were
worked together, and the net counts below come from the trials' placed
databases (``flow/cut_demand.tcl``).

Each partition has 334 core pins. The table gives where they go.

=====================================  ====  =============================================
core pins                              bits  talk to
=====================================  ====  =============================================
``ul_*`` (uplink ring port)            80    bank 2p+1 and its return register
``dl_*`` (downlink ring port)          63    bank 2p and the pair registers
``dfe_in_*``                           36    DFE port, 34 bits shared by the pair's links
``hop_in_*``                           38    hop switch
``cfg_*``, ``link_irq``                80    register port, 45 bits shared by all links
``tmg_*``                              23    frame and transmit timing, 22 bits shared
clocks, resets, test                   14    south pins and clock muxes
=====================================  ====  =============================================

The L holds 6.72 mm2 at most inside 8.2 mm2 with an 18% notch, and the
partitions and banks with their halos take 6.07 mm2 of it in any shape, so
every lever was weighed by the wires it takes off the edges of the bank
field or the tracks it adds there without area.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - lever
     - figure
     - outcome
   * - partition of another aspect ratio, or turned upright with its SRAMs
       stacked
     - the same 1.174 mm2, and the elbow is what the legs leave of the same L,
       so no track is gained
     - not tried
   * - core pins split over two sides
     - ``u_link2`` faces the elbow only with the south 259 um of the
       partition's east side, and the rest of its core side lies over
       ``u_link1``
     - not possible
   * - Metal5 over the banks
     - open to the top already, since the banks block Metal1 to Metal4, and
       east-west only
     - used by the DFE lanes below
   * - Metal4 and Metal5 kept free over the partition's east 200 um (r11b)
     - the partition's own global route: 330 nets out of its core-pin zone
       across 227 tracks, because the pins escape north through that band
     - rejected
   * - Metal4 alone kept free over the partition's east 100 um
     - the top's wires in the band can leave it only at its ends, since Metal3
       and Metal5 over the partition stay its own: the 10.08 um gap under
       ``u_link2`` and the channel between ``u_link0`` and ``u_link1``, about
       87 free tracks in all
     - not tried
   * - TopMetal1 for the top's signals
     - the specification's routing limits end the top's signals at Metal5
     - not allowed
   * - feed-throughs in the partition
     - would enter at the same core-pin zone
     - not tried
   * - narrower register port
     - only the shared write path (44 bits) can narrow without moving the
       access edge that Interface gives the links, which takes 36 nets off an
       edge that lacks 100 or more
     - not done
   * - DFE lanes at the level of their pair rows (r11a to r11c)
     - at ``y`` = 820.8 um 874 nets across 602 tracks (r11a), then no overflow
       (r11c)
     - taken

The attempt ends on arrangement A with the DFE pins split by lane, which
is the released outline described above. The rows decide the rest. At 62%
the top's 0.18 mm2 of cells get 0.29 mm2 of rows, and 0.14 mm2 of them are
rows that hold few cells by purpose: the pair channels, where the bank read
logic sits level with the read data pins, and the lane setbacks, kept for
the lanes' port and hold buffers. The rest, about 0.15 mm2, lies in the
strip above the banks and a 25 um column of rows beside them (r11f), so
the logic packs into the strip, and everything south of it (``u_link0``,
``u_link1``, the lower bank row and the south pins) talks to it across one
edge. That edge, at ``y`` = 1,456 um from the partitions' core side to the
east edge, is the bank field's north edge and the column:

==================================  ==========  =============  =====================  =========
edge at ``y`` = 1,456 um            rows        nets crossing  tracks at the reserve  spare
==================================  ==========  =============  =====================  =========
rows at 36% (r11c)                  0.49 mm2    628            609                    -3%
rows at 63.5% (r11f)                0.29 mm2    763            644                    -18%
rows at 62.9%, DFE pins split       0.29 mm2    787            644                    -22%
further (r11g)
rows at 63.5%, a 60 um column of    0.29 mm2    723            629                    -15%
rows (r11h)
==================================  ==========  =============  =====================  =========

The tracks count Metal2 and Metal4, the layers that run north-south,
across the 107.8 um between the partitions' core side and the banks (in
r11f and r11g an 83 um channel without rows and 25 um of rows), the two
pair channels of 35 um and the two gaps of 5.46 um at the field's ends:
189.7 um at 0.48 um on two layers, 786 tracks with nothing kept back. At
the router's reserve (0.3 of Metal2 and 0.15 of Metal4 kept back over
rows, 0.1 of Metal2 in a channel) it is 644 tracks in r11f and r11g, 629 in
r11h and 609 in r11c, whose column is all rows. Spare is the share of the tracks
left free, so a fifth needs at most 0.8 nets a track. The router agrees: at rows of 36% it finds no
overflow, and the layout routes with no violation (setup +0.697 ns, hold
+0.096 ns at routing); at 62.9% it reports 929 nets against 648 tracks
across the field's north edge (r11g), with 3% of the die over capacity,
and with the wider column of r11h the shortage moves to the notch corner
(1,084 nets against 697 tracks, 11% over).
No fifth spare is left on this edge at any row figure. Rows at 62% would
need 954 tracks at the reserve for r11f's 763 nets, 310 more than the edge
has, and even the -3% at which r11c routes would need about 100 more
tracks or 100 fewer nets. None of the levers above gives that.

The other items of the arrangement meet their bounds at placement and the
clock tree of the trials: the notch at 18.2%, the lane channels at 25.2 to
27.8 um with 91 to 104 tracks for 81 wires (a spare of 11 to 22%, short of
a fifth in the 25.38 um channel of lane 3, as in the 1.1 L, which routes
it without a violation), the latest core_clk source latency at 2.98 to 2.99 ns with the
partitions' clock pins balanced 1.1 to 1.2 ns earlier for their own trees,
under the 5.1 ns limit, and the partition unchanged, so its Gray
buses (1.44 ns and 0.26 ns of spread at most) and its three clocks stay
as released. Static IR drop on the narrower elbow is given below for r11i.

So the fourth attempt reaches 62% nowhere, and its trials leave one
arrangement that routes inside 8.2 mm2: r11c, with the top's rows at 36.4%
and its L 6.699 mm2 against 6.492 mm2 for the 62% outline. It misses one
outline target by less than the 1.1 L, which misses the box, the L and
the rows. Two of its long wires ended over the slew limit at sign-off, so
r11i bounds an unbuffered wire to 700 um at placement. On r11i's final
database core_clk skew is 0.679 ns and insertion 2.674 ns, flat timing
passes in both modes at both corners, and static IR drop is 0.464% of the
top's 1.0% (run record r11). Release 2.0 takes r11i's settings as its
floorplan.

Power
-----

The block has one supply net and one ground net, ``VDD`` and ``VSS``. The
SRAMs' array supply is joined to ``VDD``. In the kit Metal5 and TopMetal2 run horizontally and
Metal4 and TopMetal1 vertically.

* Partitions have Metal1 rails, Metal5 straps over the logic and over the
  SRAMs (which reach their Metal4 supply pins), TopMetal1 straps, and
  their supply pins on TopMetal1. Signals route on Metal1 to Metal5.
* The top adds a TopMetal1 and TopMetal2 grid and joins the partitions from
  TopMetal2. The partitions' TopMetal1 pin stripes sit on the top's
  TopMetal2 pitch. Over the turned copies those stripes run east-west, so
  TopMetal2 stripes are laid on them.
* The turned banks' Metal4 supply pins run east-west, parallel to Metal5,
  and are joined by TopMetal1 straps with stacked vias.
* The floorplan stage checks each supply stripe of each instance for
  vias.
* The chip's grid feeds the TopMetal2 straps at their ends on the outer
  edges, never in the notch.

Static IR drop is shared out between the levels because their drops add.
The top may drop 1.0% and each partition 2.0%, 3.0% per rail in all.

Clock structure
---------------

``core_clk`` runs from its south pin through its clock mux to a balanced
tree over the partitions' core-side clock pins and the top's sinks. The
partitions' pins are joined near the root, so that their own trees (1.2 to
1.5 ns at the slow corner) end level with the top's registers. Insertion is
at most 5.1 ns at the slow corner and skew at most 0.8 ns across the
hierarchy, partition trees and the banks' 0.5 ns read-clock lead included.
The tree builder may not copy the clock muxes or gates.

Each ``rx_clkN`` enters beside its lane and feeds partition N only, with
insertion at most 2.7 ns from the top pin and skew at most 0.5 ns. The
receive data may change 1.0 ns after ``rx_clk`` at the pin, so each input
path must be slower than the clock insertion to its register less 0.95
ns. At the 2.7 ns insertion limit that is 1.75 ns of delay on each of 160
inputs. We keep the input registers at the head of the rx tree and let
the hold repair add the rest.

``tx_clk`` comes from one pin at the notch corner over matched branches to
the four partitions and ``tx_timing``, with at most 0.8 ns of skew across
all four partitions. The transmit outputs have 16.276 - 0.488 - 6.5 = 9.29
ns for insertion, clock-to-output and wire. The 0.8 ns hold is met once
insertion and clock-to-output together pass 0.85 ns.

``scan_clk`` reaches the six clock muxes only. Placement repairs it as data,
so the shift-mode step takes out those buffers and inverters and builds a
tree of its own from the pin to the mux inputs, balanced to the registers
behind the muxes. Without it a partition saw ``scan_clk`` on ``rx_clk`` about
1 ns before ``tx_clk``, and shift-mode hold failed across the partition's
own crossings, which only flat timing shows.

That tree still brings ``scan_clk`` to a partition's ``tx_clk`` and
``rx_clk`` pins later than to its ``core_clk`` pin. The transmit branch to
``u_link0`` is the worst case: its last buffer stands under the notch,
since the lane channel beside the pin has no rows, and drives about 1.8 mm
of wire (0.41 pF). At the fast corner this gives 0.46 to 0.48 ns of slew at
the partition's root buffer, and the late arrival behind that buffer comes
0.32 to 0.44 ns after the early core arrival, where the partition alone,
with its ports driven together, sees about 0.01 ns. The table gives the
largest gap over the four partitions beyond what the partition alone sees,
at the partitions' root buffers, in release 2.2 (r14) and in a build of
both levels from the scripts of r15, whose top tree moved the transmit
branch by 0.14 ns.

========================  ===========  ===========  ============
late pin, early pin       r14          r15          repair takes
========================  ===========  ===========  ============
``tx_clk``, ``core_clk``  0.305 ns     0.444 ns     0.45 ns
``rx_clk``, ``core_clk``  0.342 ns     0.345 ns     0.35 ns
========================  ===========  ===========  ============

The partition's shift-mode hold repairs (at the clock tree and in the
post-route ECO) take the largest difference seen as a late source latency
on the ``tx_clk`` and ``rx_clk`` ports, on top of their 0.10 ns margin.
Only paths into the transmit and receive domains pay for it, mostly the
Gray pointer synchronizers and the inputs of those domains. The
constraints that sign-off reads keep the three ports together. The
figures follow the top's trees and are measured again from flat timing
when those change.

Our scripts measure insertion, skew, utilization, the
Gray-bus bounds and the rx latency on flat timing over both levels.

Test
----

Every flop is a scan flop (``sg13g2_dfrbpq_1`` swapped for
``sg13g2_sdfrbpq_1`` after the floorplan), and the chains are stitched by
location after the first global placement. Chains follow clock domains and
do not cross, and no chain ends on the first stage of a synchronizer.

====================  ======  ================================================
chains                count   domains
====================  ======  ================================================
``scan_in[4N+3:4N]``  4 x 4   partition N: 0 rx, 1 tx, 2 and 3 core
``scan_in[23:16]``    8       top: core_clk and tx_clk flops, split by domain
====================  ======  ================================================

Scan ports are declared in the RTL, with the outputs tied low until
stitching, which removes the tie and any buffers behind it. A flop's data
source is traced back through buffers and inverters, so that no chain ends
on a synchronizer's first stage behind a buffered net. Clock gating uses ``clk_gate`` on ``sg13g2_slgcp_1`` throughout,
with its test enable on ``scan_en``.

RTL freeze
----------

The RTL was frozen at commit ``7537452``, and the layouts from r07 to r10
are built from it. A later change to ``rtl/`` needs a reason from a
sign-off report, a review finding or a failing test, and is listed here
with that reason. Release 2.0 is laid out from ``5bb8cde``, which takes in
the two fixes of the functional ECO of release 1.1:

* ``rtd_capture`` detects the receive hyperframe toggle's edge one stage
  later and masks it with the receive domain's running level, with
  ``OFFSET`` one word larger for the added stage. A receive reset with the
  toggle at 1 gave an ``RTD`` stamp that no receive hyperframe start had
  given (Design review, row 24, ``test=tx_phase`` and
  ``test=reset_sweep``).
* ``rx_align`` searches window offsets 0 to 39 instead of 1 to 40. A comma
  at bit offset 0 reached the aligned word one ``rx_clk`` earlier than at
  the other offsets, and ``RTD`` missed its one-word bound there (Design
  review, row 25, ``rtd-offset0``).

The RTL of release 2.1, commits ``a5f7506`` and ``4b927be``, mends five
faults that simulation of release 2.0 found from the ports (Design review,
rows 35 to 39):

* ``tx_map``, ``tx_ctx``: the uplink contexts run only from the first
  cycle in which the mapper, with the framer aligned, has the buffer at
  ``TX_FILL`` words. An early aligning strobe let them run while the mapper
  caught up at twice the line rate, and the uplink delay came out short for
  good (row 35, ``test=uplink_start``).
* ``rx_ctx``, ``rx_demap``, ``tx_ctx``, ``tx_map``: a downlink context
  writes from the first slot of its container and marks each read, and a
  hop-fed uplink context counts from a container start, restarts at the
  source's start mark, empties its FIFO after an underflow and reads from
  the first slot of its container. The hop delay moved with the slot at
  which an enable landed and shrank after a gap in the source (row 37,
  ``test=uplink_start``).
* ``link_dl``, ``link_ul``, ``fde_link``, ``fde_top``, ``dm_xbar``,
  ``hop_switch``: the hop marks across the partition boundary
  (``dl_rd_hop_mark``, ``hop_in_mark``) and through the hop queues, and the
  wiring of the mapper's new outputs (rows 35 and 37).
* ``rx_buf``: the deskew count starts only at a strobe that finds the link
  unreleased and not counting, and runs through later strobes. It was
  loaded again at every strobe, so an ``RX_DESKEW`` of a hyperframe or more
  never armed the link (row 36, ``test=rx_arming``). The mark edge is taken
  one stage after its synchronizer and the held words have no reset, so a
  receive reset no longer clears the received HFN and BFN (row 38,
  ``test=rx_arming``).
* ``rtd_capture``, ``link_ul``: the stamp and underflow edges are masked by
  the transmit reset in two core stages (``tx_up``), and the stamp has no
  reset. A transmit reset could load ``RTD`` with 0 and set the underflow
  event (row 38, ``test=tx_realign``).
* ``tx_buf``: the transmit mark edge is taken one stage later and gated by
  ``core_up`` and ``tx_live``, and the held mark has no reset. A core
  reset gave a false mark, which had no effect at the ports (row 38,
  covered only by the bench's other runs and the reset sweep passing).
* ``tx_framer``: HFN and BFN are taken when their control word is chosen.
  A realignment within two words after Z.64 put the new hyperframe's
  number into the old one (row 39, ``test=tx_realign``).
* ``sync_bit``, ``frame_timing``, ``tx_timing``: the ``TOGGLE`` parameter
  and the simulated route that gives the skew runs their lead, toggle
  synchronizers marked with it, and the frame event's held data without
  reset (row 38, ``test=rx_arming``, ``test=tx_realign``).

The RTL of release 2.2, commits ``5e297ba`` and ``a16df8f``, adds
basic-frame labels on the hop path (``rx_buf``, ``rx_demap``,
``dl_ring_port``, ``link_dl``, ``link_ul``, ``tx_map``, ``tx_ctx``,
``fde_link``, ``fde_top``, ``dm_xbar``, ``hop_switch``), and sets the
first read of a hop-fed context from the label of the sample that completes
its count. The first read came in the first basic frame in which the ring
held ``DELAY`` samples, so the clock phases at a start could move the hop
delay by a basic frame across bring-ups and restarts (row 37,
``test=uplink_start`` with its second bring-up, ``make -f tb/bench.mk
hop-bringup``).

The RTL of release 2.3 keeps the hop labels paired with the mappers when
the two counts come from different frame events (row 41, ``make -f
tb/bench.mk hop-rearm``):

* ``rx_buf``: the phase count runs on while the link is released, a strobe
  at which the core count aligns again takes its phase off the labels, and
  the labels leave less the transmit offset. A re-arm left the labels on
  the old core count, so a hop's first read came at an arrival rule or
  before its samples, and the delay moved, or the context underflowed at
  every start.
* ``frame_timing``, ``tx_timing``: the core count's place in 1/32 basic
  frame, the answer of transmit timing to each frame event, and the
  transmit offset from each aligning answer. A transmit alignment off the
  core count had no measure on the core side.
* ``fde_top``, ``fde_link``, ``link_dl``: the align strobe and the transmit
  offset to each partition (``hf_align``, ``tx_offset[7:0]``), registered
  on entry.
* ``link_ul``, ``tx_map``: the read frame is the paired label alone. The
  start two basic frames after the count completed, taken where the
  pairing fell outside its window, was an arrival rule, and the mapper's
  frame output that it compared with is gone.

The RTL of release 2.4, commit ``572fbe9``, mends three faults that
simulation of release 2.3 found from the ports (rows 42 to 44):

* ``frame_timing``, ``fde_top``, ``fde_link``, ``link_ul``, ``tx_ctx``: the
  hop hold after a pulse that can align either count (``hop_hold``, one
  more partition input). After a transmit alignment off the core count a
  hop-fed context could complete its count on a label with the old
  transmit offset, and its delay moved by up to three basic frames at the
  next start (row 42, ``test=hop_tx_align``).
* ``tx_timing``: an event within a word of a boundary of 8 basic frames is
  answered as on it. The word of crossing jitter in the answer moved the
  transmit offset after ``core_rst_n`` alone, and with it a hop's delay by
  a basic frame (row 43, ``test=hop_core_reset``).
* ``rx_buf``: the write pointer is read one stage after its synchronizer.
  A receive reset showed the cleared pointer an edge before
  ``rx_reset_seen``, a stale word was read back to back with IQ word 14,
  and ``rx_demap``'s assertion ``hold_alone`` stopped the simulation (row
  44, ``test=rx_reset_race``).

Risks
-----

* Each partition closes three clocks around two macros whose pins share
  one edge, and that edge pulls logic towards it. We place the Gray pointer
  registers and synchronizers in the pin band next to their ports, bound
  the buses by ``set_max_delay`` and measure the spread in each run.
* The L shape forces the core clock and the delay-memory spine around the
  notch. We turn a short side of each partition to the elbow, put the banks
  there and start the core trunk in the elbow, so that no branch goes round the
  notch.
* The fixed rx latency leaves no room to pad the crossing. The count above
  has one spare core cycle, and any stage added must come out of it.
* The delay-memory read has 0.18 ns of slack with nothing else on the
  path. The select is placed in the pair channel, each run reports the
  slack, and the banks' read clocks lead by 0.5 ns.
* The uplink read data is registered beside its bank, so the partition
  gets the 5.0 ns budget of its other core inputs.
* The rx inputs need hold delay that grows with the rx clock insertion.
  The input registers are kept at the head of the tree.
* The top's rows stand at 37.6% against the 62% target (r12), because
  rows near 62% overflow global routing at the bank field's north edge. The L of
  6.699 mm2 keeps 0.30 mm2 of the allotment in hand.
* The SRAMs' fast view is characterized at -55 C and the cells' at -40 C.
  We take the fast view of each as the kit ships it.
