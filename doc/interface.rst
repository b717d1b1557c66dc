Interface
=========

The delay engine terminates four CPRI links at 2457.6 Mbit/s and joins them
to the radio's digital front end (DFE) through one sample port. This note
fixes everything that can be seen at the top-level ports, at the register
port and at the boundary of the link partition. The testbench and the
reference model are written from it.

Line format
-----------

Every link carries one 32-bit CPRI word per clock (61.44 Mword/s). A basic
frame is 16 words, a hyperframe is 256 basic frames (4,096 words) and a
10 ms radio frame is 150 hyperframes.

SerDes word
    ``serdes_rxN_data`` and ``serdes_txN_data`` hold four 10-bit 8b/10b
    symbols. Symbol ``k`` (``k`` = 0 to 3) sits in bits ``10k+9:10k`` and
    carries byte ``k`` of the CPRI word. Within a symbol, bit ``10k`` is
    code bit ``a`` and bit ``10k+9`` is code bit ``j``. Symbol 0 is sent
    first. On the receive side the symbols may arrive at any bit offset,
    and comma alignment finds it.

CPRI word
    Byte ``k`` of a word is bits ``8k+7:8k``.

Control word
    Word 0 of basic frame ``X`` (``X`` = 0 to 255) is the control word
    ``Z.X``. The block sends and expects the subchannel entries below. All
    other control bytes are sent as 0x00 and ignored on receive.

    ===========  ===========================================================
    ``X``        bytes 0 to 3
    ===========  ===========================================================
    0            K28.5, D16.2, D16.2, D16.2
    64           HFN (0 to 149), 0x00, 0x00, 0x00
    128          BFN bits 7:0, 0x00, 0x00, 0x00
    192          BFN bits 11:8 in bits 3:0, 0x00, 0x00, 0x00
    ===========  ===========================================================

    HFN and BFN are those of the transmit hyperframe that the word is in,
    also when a realignment cuts that hyperframe short.

IQ block
    Words 1 to 15 of a basic frame form a 480-bit IQ block, word 1 in
    bits 31:0 and word 15 in bits 479:448. The block is cut into sixteen
    30-bit sample slots. Slot ``s`` is bits ``30s+29:30s`` and holds one
    sample, I in its upper 15 bits and Q in its lower 15 bits, both two's
    complement.

Antenna-carrier container
    A carrier owns ``count`` consecutive slots starting at slot ``first``
    (packed positions). A 20 MHz carrier at 30.72 Msps owns 8 slots, so
    a link carries two of them. A container never wraps past slot 15.

DFE sample
    At the DFE port a sample is 32 bits: I sign-extended to 16 bits in
    bits 31:16 and Q sign-extended in bits 15:0. I is slot bits 29:15 and
    Q is slot bits 14:0.

Top-level ports
---------------

================================  =====  =========  ==============================
port                              dir    clock      function
================================  =====  =========  ==============================
``core_clk``                      in     .          125 MHz core clock
``rx_clk0`` to ``rx_clk3``        in     .          61.44 MHz recovered clock, lane N
``tx_clk``                        in     .          61.44 MHz transmit clock, all lanes
``scan_clk``                      in     .          scan shift clock
``core_rst_n``                    in     async      core reset, active low
``rx_rst0_n`` to ``rx_rst3_n``    in     async      lane N receive reset, active low
``tx_rst_n``                      in     async      transmit reset, active low
``serdes_rxN_data[39:0]``         in     rx_clkN    received SerDes word, lane N
``serdes_txN_data[39:0]``         out    tx_clk     transmitted SerDes word, lane N
``dfe_dl_valid[1:0]``             out    core_clk   downlink sample valid, per lane
``dfe_dl_ready``                  in     core_clk   DFE accepts downlink samples
``dfe_dl_iq0[31:0]``              out    core_clk   downlink sample, lane 0
``dfe_dl_tag0[2:0]``              out    core_clk   carrier tag, lane 0
``dfe_dl_iq1[31:0]``              out    core_clk   downlink sample, lane 1
``dfe_dl_tag1[2:0]``              out    core_clk   carrier tag, lane 1
``dfe_ul_valid[1:0]``             in     core_clk   uplink sample valid, per lane
``dfe_ul_ready``                  out    core_clk   block accepts uplink samples
``dfe_ul_iq0[31:0]``              in     core_clk   uplink sample, lane 0
``dfe_ul_tag0[2:0]``              in     core_clk   carrier tag, lane 0
``dfe_ul_iq1[31:0]``              in     core_clk   uplink sample, lane 1
``dfe_ul_tag1[2:0]``              in     core_clk   carrier tag, lane 1
``reg_req``                       in     core_clk   register request
``reg_wr``                        in     core_clk   1 for a write
``reg_addr[15:0]``                in     core_clk   register address
``reg_wdata[31:0]``               in     core_clk   write data
``reg_ack``                       out    core_clk   request done, one cycle
``reg_rdata[31:0]``               out    core_clk   read data, valid with ``reg_ack``
``reg_irq``                       out    core_clk   interrupt, active high, level
``frame_pulse``                   in     core_clk   10 ms frame pulse
``test_mode``                     in     static     0 in functional mode
``scan_en``                       in     scan_clk   scan shift enable
``scan_in[23:0]``                 in     scan_clk   scan chain inputs
``scan_out[23:0]``                out    scan_clk   scan chain outputs
================================  =====  =========  ==============================

DFE lanes
    Lane 0 carries the carriers of links 0 and 1, lane 1 those of links 2
    and 3, in both directions. Tags name the eight local carriers. The
    tag of a context is programmed, so any tag may be used on either
    lane, but a tag must be owned by at most one enabled context per
    direction.

Downlink port
    A sample moves on lane ``L`` at a rising edge of ``core_clk`` where
    ``dfe_dl_valid[L]`` and ``dfe_dl_ready`` are both high. The downlink
    never stalls the links. While ``dfe_dl_ready`` is low, a lane holds
    its output sample and puts the samples that arrive into a two-entry
    skid buffer. A sample that reaches the lane at an edge where
    ``dfe_dl_ready`` is low and the skid buffer is full is dropped, and the
    samples already held are kept. The drop counter of its
    tag counts it, and the tag's drop event is set. The skid buffer is sent
    in order ahead of new samples, so with ``dfe_dl_ready`` high it empties
    by one entry in each cycle in which no new sample arrives. Samples of
    one tag leave in their order on the link. The order between lanes is
    free.

Uplink port
    A sample moves on lane ``L`` at a rising edge where ``dfe_ul_valid[L]``
    and ``dfe_ul_ready`` are both high. It goes to the enabled uplink
    context, on the lane's two links, whose source is the DFE and whose tag
    equals the sample's tag. A context that stays silent under the
    programming rules owns no tag. A tag owned on both links of a lane is a
    programming error, and both links take the sample. A sample whose tag
    no such context owns is dropped and sets the unowned-tag event of its
    tag. The block takes I from bits 30:16 and Q from bits 14:0 and ignores
    bits 31 and 15. ``dfe_ul_ready`` is low while the core domain is in
    reset and whenever the sample FIFO of some enabled DFE-fed context has
    fewer than four free entries. The DFE may drive valid while ready is
    low, and such a sample is not taken. Two samples of one link can never
    arrive in one cycle, because each link is served by exactly one lane.
    The DFE may send the samples of each context evenly at the carrier's
    rate.

Register port
    The requester raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and
    ``reg_wdata`` and holds all four until it sees ``reg_ack``. The block
    raises ``reg_ack`` for exactly one cycle, at most 16 cycles after the
    request, with read data on ``reg_rdata`` in that cycle (0 otherwise).
    For a request raised during core reset, the 16 cycles count from the
    release. The requester must drop ``reg_req`` in the cycle after
    ``reg_ack`` and keep it low for at least one cycle before the next
    request. An address that holds no register reads as 0, ignores writes,
    and is acknowledged like any other.

    A write takes effect at the access edge of its request, and a read
    returns the register as it stood just before that edge. The access
    edge is the rising edge at which ``reg_ack`` rises for blocks 4 to 15,
    and the edge before it for the links (blocks 0 to 3). A request is
    carried out once ``reg_req`` has been sampled high, even if it falls
    before ``reg_ack``. While ``reg_req`` stays high after ``reg_ack`` no
    new access starts, and the next one starts once ``reg_req`` has been
    sampled low. The block serves one request at a time. A request that is
    raised again, or whose fields change, before ``reg_ack`` is not
    supported. It can be lost, can take the ``reg_ack`` of the earlier
    request, or can leave the port without an answer until ``core_rst_n``.

Frame pulse
    ``frame_pulse`` is high for at least one core cycle at each 10 ms frame
    start. Its rising edge is the event. Pulses closer than 1,000 core
    cycles to the previous one are not supported. The block acts on a
    pulse at the edge after the one that first samples it high. A pulse
    that is high when the core domain leaves reset counts as a rising
    edge.

Resets
------

Each reset is asserted asynchronously and released synchronously to its
own clock through a reset synchronizer. Every flop of a domain is reset
only by its own domain's reset. Where a domain must be cleared because
another domain is reset (the two halves of a buffer, a toggle crossing),
the other reset is carried in through a two-stage synchronizer on both
edges and acts as a synchronous clear, so no running flop is disturbed
between clock edges.

==================  ==========  ================================================================
reset               min length  clears
==================  ==========  ================================================================
``core_rst_n``      49 ns       the whole core domain: registers, contexts, skid buffers,
                                frame timing, the core halves of both link buffers of every link
``rx_rstN_n``       49 ns       lane N's receive domain and, by synchronous clear, the core half
                                of its rx buffer
``tx_rst_n``        49 ns       the transmit domain of all links and tx_timing and, by
                                synchronous clear, the core half of every tx buffer
==================  ==========  ================================================================

The minimum length is three periods of the slowest clock that the reset
must clear (3 x 16.276 ns), so the synchronous clear in the other domain
is seen for at least one cycle at any phase. Every clock must run during a
reset. All resets may be asserted together in any order.

What the ports and registers show while a reset is held and once it has
ended, with the other domains running:

* ``core_rst_n``: no ``reg_ack``, ``dfe_ul_ready`` low, ``dfe_dl_valid``
  low. ``reg_irq`` is low. The links keep their comma alignment and sync,
  drop their receive words at the buffer and send frames with zero IQ.
  After the release every register reads its reset value, ``LINK_STATUS``
  shows bits 0 and 1 as the links stand and bit 2 clear, ``TMG_STATUS``
  keeps bit 1, and no event bit is set except by a sample offered at the
  DFE port. ``RTD`` reads 0 until a receive hyperframe start reaches the
  core side after the transmit half of its buffer runs again, so a stamp
  in flight at the release may be taken.
* ``rx_rstN_n``: link N loses sync. Its downlink contexts stop, and after
  release they restart as after an enable. From five core cycles after
  the reset falls, ``LINK_STATUS`` reads 0 in bits 2:0, and bit 2 does
  not fall before bit 1. It keeps the received HFN and BFN of the latest
  mark, and ``RX_FILL`` reads 0. ``RTD`` of link N keeps its value and
  valid bit until a receive hyperframe start is stamped after the link is
  in sync again. ``LINK_EVENTS`` bit 0 is set if the link was in sync,
  and the reset sets no other event bit. No other link is touched.
* ``tx_rst_n``: every link sends all-zero words (not valid 8b/10b) while
  the reset is held. The uplink contexts of every link drop their samples
  and restart as after an enable once the transmit side runs again.
  From four core cycles after the reset falls, ``TMG_STATUS`` bit 1 and
  ``LINK_STATUS`` bit 3 read 0 until transmit timing and the framers
  align again, and from five core cycles ``RTD`` reads invalid on every
  link. The reset sets no event bit. The downlink is not touched.

Neither ``rx_rstN_n`` nor ``tx_rst_n`` touches the register port or
``dfe_ul_ready``.

The core domain leaves reset at the second rising edge of ``core_clk``
after ``core_rst_n`` rises, or at the third when the rise comes too close
to the first edge for the synchronizer. ``reg_req`` is sampled from the
next edge on and ``dfe_ul_ready`` rises two edges after the release, so a
request or an uplink sample that is offered during the reset or in the
first cycle after it is taken with no further wait. A request that was
pending when ``core_rst_n`` fell gets no ``reg_ack``. If ``reg_req`` is
still high after the release, the request is carried out afresh. A toggle
that crosses between domains (the frame event into ``tx_clk``, the
hyperframe marks of the buffers, the ``RTD`` stamps, and the receive and
underflow events) is ignored while either of its domains is in reset, also
when the toggle that a reset clears reaches its receiver an edge before
that reset does. After both releases the edge detector starts from the
settled synchronizer output, so a release never looks like an event.

Resets across a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

A reset may fall in any cycle of a transfer between clocks, on the
sending side or on the receiving side. The transfer is then either
completed or lost as a whole, and nothing else is seen:

================================  ==============================================================
crossing                          outcome when either side is reset during the transfer
================================  ==============================================================
buffer pointers (Gray)            both halves of the buffer are cleared, the receive buffer
                                  flushed and released again, the transmit buffer aligned again
receive and transmit marks        the mark is taken or not, a mark that is taken carries the
                                  address, HFN and BFN written with it, and a link or framer
                                  is released or aligned only from a mark written after the
                                  reset
comma locked, in sync,            the level reads its value before or after the reset, never a
transmit aligned                  third, and ``released`` does not outlive ``in sync``
receive and underflow events      the event is reported or not, and a toggle cleared by the
                                  reset is never an event
``RTD`` receive toggle and        the hyperframe start in flight is stamped or not, and ``RTD``
``RTD`` value                     never shows a stamp that no receive hyperframe start gave
frame event, re-arm               the pulse acts or not, and transmit timing never aligns
                                  without one
================================  ==============================================================

After every such reset the traffic comes back as given above: a receive
reset needs a new sync (two hyperframes) and a release, a transmit reset a
frame pulse, and a core reset new registers, a frame pulse and a release.

The state from power-up
~~~~~~~~~~~~~~~~~~~~~~~

Every flop and memory word starts at an unknown value, and a domain that
has not been reset has no defined state. A reset alone defines its own
domain and the far halves that it clears, but not the other domains, so
after power-up all resets must be asserted at least once. Of a reset alone
from power-up, exactly this is defined:

* ``core_rst_n``: the port rules while it is held, then every register at
  its reset value, ``LINK_STATUS`` bit 2, ``RX_FILL``, ``RTD`` and
  ``TMG_STATUS`` bit 0 at 0, no downlink sample, and ``dfe_ul_ready`` high
  two edges after the release while no context is enabled.
* ``tx_rst_n``: all-zero words while it is held, then for at most 8 words,
  and then words of four D0.0 characters on every link, from negative
  running disparity, until a frame pulse.
* ``rx_rstN_n``: link N neither locked nor in sync, which ``LINK_STATUS``
  shows once ``core_rst_n`` has followed, with no receive event bit set.

Receive path
------------

Comma alignment
    Until the link is in sync the receiver searches the 80-bit window of
    the last two SerDes words for K28.5 (either disparity) at every one of
    the 40 bit offsets. The first offset where it is found is taken, and
    K28.5 becomes byte 0 of word 0.

Hyperframe sync
    The link enters sync when a second K28.5 is found at byte 0 exactly
    4,096 words after the first. If that K28.5 is missing, the search
    starts again. The link leaves sync when two hyperframe starts in a row
    lack K28.5 at byte 0, and then aligns afresh. Code and disparity errors
    set events but do not end sync. They count only while the link is in
    sync.

Receive buffer
    Only the 15 IQ words of each basic frame are written, so the 256-entry
    buffer spans 17.07 basic frames (4.44 us). Pointers are 9-bit Gray
    codes with two-stage synchronizers, and full and empty come from the
    synchronized pointers (Synchronous FIFO and Gray-code asynchronous
    FIFO, section "Asynchronous FIFO with Gray Synchronization"). The
    write address of word 1 of basic frame 0 (the hyperframe mark)
    crosses with the received HFN and BFN as held data behind a
    synchronized toggle.

Release and deskew
    The core side holds the buffer flushed (reading nothing, read pointer
    following the write pointer) until the link is released. Frame timing
    gives one common hyperframe strobe to all links. A strobe that finds
    the link in sync, not released and not counting starts a count of
    ``RX_DESKEW`` core cycles, and the link is armed when the count ends. A
    later strobe, one in the arming cycle included, does not restart the
    count, so every value of the field arms the link ``RX_DESKEW`` cycles
    after the strobe that started the count, also when further strobes come
    in between. The link is released in the arming cycle if its latest
    hyperframe mark is readable. The read pointer then jumps to the mark,
    and the number of words written after the mark word in that cycle
    (write pointer less mark, less one) is kept as the link's deskew fill
    and shown in ``RX_FILL``. The mark word is read in that same cycle, and
    from then on a word is read whenever the buffer holds more than the
    deskew fill, which is as soon as the word that comes deskew fill words
    after it has been written. A link is released with a deskew fill of 1
    to 247 IQ words and refused from 249 on, and a fill of 0 or 248 can go
    either way. A refused link tries again at the next strobe. From a fill
    of 250 on it also sets the overflow event, which a fill of 248 or 249
    can set too. A link that leaves sync is flushed and released again in
    the same way.

    A link armed before its mark of that hyperframe has arrived finds the
    previous mark overwritten, so the arming point must lie between the
    latest link's mark and 247 IQ words after the earliest link's mark. At
    the buffer read, links released together start their hyperframes in the
    same core cycle, and the other words of the hyperframe within three
    words of each other, because each link reads a word once the word
    ``RX_FILL`` IQ words after it has arrived. The path on to the DFE port
    adds up to three core cycles between links. Two links 4.2 us apart need
    242 IQ words of fill, which the buffer holds.

Demapper and downlink contexts
    Each IQ word is cut into samples as its slots complete (at most two
    samples finish in one word). A slot belongs to the lowest-numbered
    enabled downlink context whose container covers it, and slots that no
    context owns are discarded. A context writes each sample into its ring
    (base ``RING_BASE``, ``RING_LEN`` entries of bank 2N) and, for each
    sample written, reads the sample written ``DELAY`` samples before it.
    The read sample goes to the DFE with the context's tag, to the hop
    switch, or both, as ``CTX_CTRL`` says. Every read returns the sample
    written exactly ``DELAY`` samples before, for any ``DELAY`` that the
    register map allows, at any phase between the links and with any wait
    at the DFE lane.

    A context makes no output until ``DELAY`` samples have been written
    since it last started. It starts when enabled and when its link is
    released, and from each start it writes from the first slot of its
    container on, so that its ring holds whole containers. Whenever the
    link's receive buffer is flushed or reset (loss of sync, ``rx_rstN_n``
    or ``core_rst_n``), every downlink context of the link restarts its
    fill count, so no sample written before the flush reaches the DFE or
    the hop switch.

Rx latency
    From the SerDes pin to the DFE port, excluding the programmed delay
    and the deskew fill, the latency is at most 5 ``rx_clk`` plus 15
    ``core_clk`` cycles (201.38 ns). The trigger of a sample on the DFE
    port is the sample of the same context written ``DELAY`` samples after
    it. The latency is measured from the ``rx_clk`` edge that samples the
    last bit of the IQ word that comes ``RX_FILL`` IQ words after the word
    that completes the trigger, to the ``core_clk`` edge at which the
    sample is first driven on the DFE port, with ``RX_FILL`` read after
    the link's latest release. Both the programmed delay and the deskew
    fill drop out this way. The bound holds while ``dfe_dl_ready`` has
    been high since the trigger arrived. After a stall the sample also
    waits until the backlog of the skid buffer has drained. The stage count
    is in the specification.

Transmit path
-------------

Uplink contexts
    A context takes samples from the DFE (tag match) or from the hop switch
    (context number match), as ``CTX_CTRL`` says, into an eight-entry
    sample FIFO, and writes them into its ring in bank 2N+1. The contexts
    of a link run from the first cycle in which the mapper, with the framer
    aligned, finds the transmit buffer at ``TX_FILL`` words, until the
    framer loses its alignment or a reset stops the transmit side. A sample
    that reaches a context that does not run is dropped without an event.
    Once the ring holds ``DELAY`` samples, counted from reset, enable or
    the start of the run, the mapper reads one sample per owned slot per
    basic frame; a hop-fed context starts its reads in the basic frame that
    its count sets (see Hop forwarding). The delay through the transmit buffer is then ``TX_FILL``
    IQ words however early the strobe that aligned the framer came. A
    context whose ring is empty when read gives zeros, sets the underflow
    event and starts its count again, so it gives zeros until the ring once
    more holds ``DELAY`` samples and the programmed delay is kept. A sample
    that finds the FIFO or the ring full is dropped and sets the overflow
    event.

    A downlink ring of L entries takes any ``DELAY`` from 1 to L - 1. An
    uplink ring also holds the samples that arrive between two reads of its
    container, so with the DFE at the carrier rate it keeps ``DELAY`` from
    6 to L - 6. A hop-fed context of n slots keeps ``DELAY`` from 1 to
    L - 6n, since its first read comes up to five basic frames after its
    count completes (see Hop forwarding).

Mapper and transmit buffer
    The mapper packs the slots of the enabled uplink contexts into the 15
    IQ words of each basic frame (unowned slots are 0) and writes them into
    the transmit buffer until it holds ``TX_FILL`` words. While the buffer
    holds fewer, the mapper issues a slot in every core cycle, about twice
    the line rate. It counts its own hyperframes of 3,840 IQ words. The
    write address of its first IQ word of each hyperframe (the mark)
    crosses to ``tx_clk`` as held data behind a synchronized toggle. A slot
    that several uplink containers cover is filled by the lowest-numbered
    enabled context. A silent uplink context owns no slot.

Framer
    ``tx_timing`` counts 4,096 words per hyperframe in ``tx_clk``, aligned
    to the first frame event after reset or after ``TMG_CTRL`` re-arms it,
    and strobes all four framers on word 0 of each hyperframe. A framer
    inserts the control words and, at a hyperframe strobe where it is not
    yet aligned, jumps its read pointer to the latest mark if that mark is
    readable. From then on it reads one IQ word for each IQ word slot, so
    IQ word ``i`` of each mapper hyperframe is sent in IQ word ``i`` of a
    transmit hyperframe. Until it is aligned, and after any read that finds
    the buffer empty (underflow event), it sends zero IQ words and aligns
    again at a later strobe. The four framers start their hyperframes on
    the same ``tx_clk`` edge. Before the first strobe after reset, a framer
    sends words of four D0.0 characters with running disparity. The running
    disparity is negative at the release of ``tx_rst_n``. After
    ``tx_rst_n`` alone, transmit timing waits for the next frame pulse to
    align again. A strobe that comes 0.23 us (14 ``tx_clk`` cycles) or more
    after the release of ``tx_rst_n`` or ``core_rst_n`` aligns the framers,
    because the first mark and its word have crossed the transmit buffer by
    then. If every synchronizer on the way takes an extra edge, the time
    is 0.25 us. Both figures are derived from the stage counts, not
    measured.

    A re-arm that moves transmit timing ends the framers' alignment at its
    first strobe. The uplink contexts restart as after an enable, and the
    framers align again at the next strobe.

Round-trip delay
    ``rtd_capture`` stamps each transmit hyperframe start and each receive
    hyperframe start (the ``rx_clk`` word that carries K28.5 at Z.0.0) on
    the transmit word count. The receive event crosses into ``tx_clk``
    through a two-stage synchronizer and the fixed crossing delay is taken
    off. ``RTD`` reads the latest receive stamp less the latest transmit
    stamp, modulo 4,096 words. It is the time from the ``tx_clk`` edge
    that launches the word carrying the transmit K28.5 to the moment code
    bit ``a`` of the received K28.5 is on the rx pins, in words, to within
    one word. After ``tx_rst_n`` it reads invalid until a receive
    hyperframe start is stamped after the first transmit hyperframe start.

Hop forwarding
    A downlink context with its hop bit set sends each delayed sample to
    uplink context ``HOP_CTX`` of link ``HOP_LINK``, whose source must be
    the hop switch. Each link takes one hop sample per cycle, and up to
    four more wait in its queue. Samples leave in the order queue, links
    0 and 1, links 2 and 3, so when the two link pairs address one link in
    the same cycle, the sample from links 0 and 1 passes first and the
    other follows. The queue grows by one in each cycle in which both
    pairs address the link and shrinks by one in each cycle in which
    neither does. When both pairs address a link whose queue holds four
    samples, the sample from links 2 and 3 is dropped and sets the hop
    event of the addressed link. A sample sent to a context that is
    disabled, takes the DFE, stays silent under the programming rules or
    does not exist (``HOP_CTX`` at or above ``CONTEXTS``) is dropped with
    the same event.

    Each hop sample carries two marks (``dl_rd_hop_mark``), the first slot
    of the source container and the first read since the source context
    last started, and a basic-frame label (``dl_rd_hop_frame``). A link
    labels its received basic frames from each release: the mark word gets
    floor(``RX_DESKEW`` x 96 / 3,125), which is ``RX_DESKEW`` core cycles
    counted in basic frames of 3,125 / 96 core cycles, and each later
    received basic frame the next label. The label is thus the basic frame
    of the core count in which the link reads that frame, to within one,
    and the same for the same received frame at every release with the
    same ``RX_DESKEW``. A link keeps counting core cycles while it is
    released, and when the core count aligns again (a ``TMG_CTRL``
    re-arm) it moves its labels back by the basic frames and the fraction
    that the count had reached there, so that they stay on the core count.

    The labels on the hop path are taken on transmit timing: the label
    less the offset of transmit timing on the core count, modulo 8. The
    top measures that offset in 1/32 basic frame at every frame event that
    aligns one of the two counts. Transmit timing answers each frame event
    with its word count there and whether it aligned. Where it aligned, the
    offset is the core count's place at the pulse, which is 0 when the
    core count aligned too and 0 for a pulse on the core count. Where only
    the core count aligned (the first pulse after ``core_rst_n`` alone),
    the offset is the answered word count, two 1/32 basic frames a word,
    behind it. An event that transmit timing takes within one word of a
    boundary of 8 of its basic frames is answered as on that boundary
    (word count 0), because the crossing places the event only to a word.
    A pulse on transmit timing thus gives the same offset at every
    ``core_rst_n``, and only a pulse more than a word off it (``TMG_EVENTS``
    bit 1) gives an answered count with a word of crossing jitter. A hop
    sample carries the label of the sample that the source wrote in the
    cycle of its read.

    A hop-fed context takes samples from the first slot of a source
    container on, drops earlier ones without an event, and counts
    ``DELAY`` samples from there. The sample that completes the count,
    with label ``L``, sets the first read: the first slot of the context's
    own container in the next mapper basic frame whose number is ``L`` +
    ceil(``TX_FILL`` / 15) + 3 modulo 8, where the mapper counts basic
    frames as the framer sends them. That read returns the first sample
    taken, so slot k of the source container leaves in slot k of a
    destination container of the same size, one container per basic frame.
    A sample with the start mark empties the destination's FIFO and ring
    and starts the count afresh from that sample, as an enable does. A
    break in the source (disable and enable, loss of sync, receive reset)
    therefore gives zeros until the count completes again. After an
    underflow a hop-fed context also empties its FIFO and counts again
    from a container start.

    A frame pulse that can align either count (the core count not aligned
    or re-armed, or transmit timing not aligned) changes the labels or the
    offset within about 16 core cycles, and labels given before the change
    are on the hop path for about 16 more. For 64 core cycles from such a
    pulse, a hop-fed context whose count is not complete takes no hop
    sample, drops what it has taken, and counts again from the first
    container start after the hold. No event bit is set. A context whose
    count is complete, or that reads, is not held.

    The basic frame of the first read is a value of the registers, of the
    source's received stream and of the frame events that placed the two
    counts, not of arrival times. With containers of n slots at both ends,
    transmit timing on the core count and a source link released under
    the core count as it stands, the first slot of the container that the
    source link received in basic frame m of a hyperframe leaves in
    transmit basic frame m + floor(``RX_DESKEW`` x 96 / 3,125) +
    floor((``UL_DELAY`` + ``DL_DELAY`` - 1) / n) + ceil(``TX_FILL`` / 15)
    + 3, modulo 8, with the source link's ``RX_DESKEW`` and ``DL_DELAY``
    and the destination's ``UL_DELAY`` and ``TX_FILL``: the one of that
    number that comes 1 to 5 basic frames after the count completes. A
    re-arm or a transmit alignment off the core count shifts that number
    by the offsets above, once, and the delay that the hop has then stays.
    The delay from link to link is therefore fixed to within one word for
    a given set of registers, a given phase of the source's link partner
    against the frame pulse and given frame events, across enables,
    underflows, breaks in the source and bring-ups. This holds across
    ``core_rst_n`` alone too, while the frame pulse stays within a word of
    transmit timing, and a drift of ``tx_clk`` against ``core_clk`` then
    changes the delay by the drift alone.

Register map
------------

``reg_addr[15:12]`` selects the block and ``reg_addr[11:0]`` the register.
Every register is 32 bits, unused bits read 0, and "W1C" bits clear when a
1 is written to them.

Link N (block N, N = 0 to 3)

=========  ==================  ====  =================================================================
offset     name                type  fields
=========  ==================  ====  =================================================================
0x000      ``LINK_STATUS``     RO    0 comma locked, 1 in sync, 2 released, 3 transmit aligned,
                                     15:8 received HFN, 27:16 received BFN, both as received before
                                     the latest mark, that is of the hyperframe before it (0 at the
                                     first mark after a receive reset)
0x001      ``LINK_EVENTS``     W1C   0 sync lost, 1 rx overflow, 2 code error, 3 disparity error,
                                     4 tx underflow, 5 context underflow, 6 context overflow. An
                                     invalid code group can also set the disparity error bit.
0x002      ``LINK_IRQ_MASK``   RW    6:0 one bit per ``LINK_EVENTS`` bit, 1 passes it to ``reg_irq``
0x003      ``RX_DESKEW``       RW    13:0 arming point in core cycles after the strobe that starts the
                                     count (0)
0x004      ``TX_FILL``         RW    7:0 transmit buffer fill in words, 8 to 240 (16)
0x005      ``RTD``             RO    11:0 round-trip delay in words, 31 valid
0x006      ``RX_FILL``         RO    7:0 deskew fill in IQ words kept at the latest release, 0 while
                                     the link is not released
0x100+4c   ``DL_CTRL`` c       RW    0 enable, 1 to DFE, 2 to hop, 6:4 tag, 9:8 hop link, 15:12 hop
                                     context
0x101+4c   ``DL_POS`` c        RW    3:0 first slot, 8:4 slot count (1 to 16)
0x102+4c   ``DL_RING`` c       RW    8:0 ring base, 24:16 ring length less one. A ring that passes
                                     the end of its bank wraps to entry 0.
0x103+4c   ``DL_DELAY`` c      RW    8:0 delay in samples, 1 to ring length less one
0x200+4c   ``UL_CTRL`` c       RW    0 enable, 1 source is the hop switch (0: the DFE), 6:4 tag
0x201+4c   ``UL_POS`` c        RW    as ``DL_POS``
0x202+4c   ``UL_RING`` c       RW    as ``DL_RING``
0x203+4c   ``UL_DELAY`` c      RW    8:0 delay in samples, 6 to ring length less six from the DFE, 1
                                     to ring length less six times the slot count from the hop switch
=========  ==================  ====  =================================================================

Context ``c`` runs from 0 to ``CONTEXTS`` less one; higher context
addresses hold no register. Reset values are 0 unless the table gives one
in parentheses.

Frame timing (block 4)

=========  ================  ====  =================================================================
0x000      ``TMG_STATUS``    RO    0 core timing aligned, 1 transmit timing aligned,
                                   11:4 HFN, 27:16 BFN (core count)
0x001      ``TMG_EVENTS``    W1C   0 frame pulse off the core count, 1 frame event off the
                                   transmit count
0x002      ``TMG_IRQ_MASK``  RW    as ``LINK_IRQ_MASK``
0x003      ``TMG_CTRL``      RW    0 re-arm: writing 1 makes the next frame pulse align both counts,
                                   and the bit reads 1 until that pulse. Writing 0 has no effect.
                                   A re-arm that moves transmit timing realigns the framers and
                                   restarts the uplink contexts (see Framer).
=========  ================  ====  =================================================================

A frame pulse is on the core count when its rising edge comes a whole
number of frames (1,250,000 core cycles) after that of the pulse that
aligned the count. It is on the transmit count when it reaches transmit
timing within one word of a transmit frame start. A pulse that is off an
aligned count sets that count's event bit and leaves the count as it is.
A pulse that aligns a count does not set its bit.

Delay memory and DFE port (block 5)

=========  ================  ====  =================================================================
0x000      ``DFE_EVENTS``    W1C   7:0 downlink drop of tag t, 15:8 uplink unowned tag t
0x001      ``DFE_IRQ_MASK``  RW    as ``LINK_IRQ_MASK``
0x010+t    ``DROP_COUNT`` t  RW    15:0 downlink samples of tag t dropped (saturating), any write
                                   clears it
=========  ================  ====  =================================================================

Hop switch (block 6)

=========  ================  ====  =================================================================
0x000      ``HOP_EVENTS``    W1C   3:0 hop sample addressed to link N dropped
0x001      ``HOP_IRQ_MASK``  RW    as ``LINK_IRQ_MASK``
=========  ================  ====  =================================================================

Programming rules and collisions
--------------------------------

* While a context is enabled, writes to its ``POS``, ``RING`` and
  ``DELAY`` registers and to every ``CTRL`` bit but enable are ignored and
  the registers keep their values. A context is reprogrammed by clearing
  enable, writing, and setting enable again. A ``CTRL`` write to a
  disabled context takes every field together with enable. Clearing
  enable stops the context's reads after at most one core cycle, and
  without a stall its output at the DFE port after at most 4. Up to
  three of its samples that the DFE lane already holds (output register
  and skid buffer) still leave, ahead of any later sample on the lane.
* A sample taken at the uplink port at edge ``t`` reaches its context at
  edge ``t+2`` and meets the settings that stand after edge ``t+1``, so an
  enable or disable with that access edge or an earlier one applies to it.
  After an enable, the first downlink sample of a context is that of the
  first slot of its container, from the first IQ word that completes that
  slot and leaves the receive buffer at the access edge or later. A word
  leaves the buffer 89.1 to 121.4 ns (4 ``rx_clk`` plus 3 ``core_clk``
  cycles to 5 ``rx_clk`` plus 5 ``core_clk`` cycles) after the ``rx_clk``
  edge that samples the last bit of the IQ word ``RX_FILL`` IQ words after
  it.
* A context whose ``DELAY`` is 0 or not below its ring length, whose slot
  count is 0, or whose container passes slot 15, stays silent while
  enabled.
* Rings of one link that overlap corrupt each other's samples, and the
  block does not check for it.
* ``RX_DESKEW`` and ``TX_FILL`` written while a link runs take effect at
  its next release or alignment.
* ``reg_irq`` is the OR of every event bit and its mask bit, registered.
  It follows a change of an event or mask bit one cycle later for blocks
  4 to 6 and two cycles later for a link.

Collisions and ordering
~~~~~~~~~~~~~~~~~~~~~~~

Registers meet the hardware at the access edge of a request (see Register
port):

* A read does not see a hardware update at its access edge.
* An event bit that the hardware sets at the access edge of a write that
  clears it stays set. Bits written as 0 keep their value.
* A drop of tag ``t`` counted at the access edge of a write to
  ``DROP_COUNT`` t leaves the count at 1.
* A ``TMG_CTRL`` re-arm whose access edge is the edge at which the block
  acts on a frame pulse applies to the next pulse.

Samples meet on the delay memory, the DFE lanes and the hop path as
follows:

* Bank 2N serves the downlink of link N and bank 2N+1 its uplink, and no
  other link uses them. A downlink sample is written in the cycle in
  which the sample ``DELAY`` before it is read, at another address for
  every legal ``DELAY``. An uplink ring entry is read one cycle after its
  write at the earliest. Only rings of one link that overlap can make a
  read and a write meet on one address.
* The two links of a pair (0 and 1, 2 and 3) share one DFE lane and one
  hop register. Their bank reads alternate by cycle (see Partition
  boundary), so the two links do not meet there, and each lane and each
  hop register gets at most one sample per cycle. A sample that is ready
  in the other link's cycle waits in its link's two-entry queue. A sample
  that finds that queue full is dropped and sets the context overflow
  event of its link, which does not happen at the line rate.
* A downlink sample sent to both the DFE and the hop switch goes to both,
  and a drop on one path does not touch the other.
* When both lanes drop samples of one tag in the same cycle, which the
  tag rule excludes, ``DROP_COUNT`` counts one.
* An uplink context takes one source (``UL_CTRL`` bit 1) and does not
  match a sample from the other, so a DFE sample and a hop sample cannot
  meet on one context. A DFE sample and a hop sample for two contexts of
  one link are both taken in the same cycle.
* The block does not check that an uplink context has a single hop
  source. Samples from several downlink contexts enter its FIFO in the
  order in which the hop switch delivers them.

Partition boundary
------------------

Every output of the partition leaves a register, and every input is
registered on entry. Widths:

====================================  =====  =========  ===========================================
port                                  dir    clock      function
====================================  =====  =========  ===========================================
``core_clk``, ``rx_clk``,             in     .          clocks
``tx_clk``
``core_rst_n``, ``rx_rst_n``,         in     async      raw resets from the pins
``tx_rst_n``
``test_mode``, ``scan_en``            in     static     test controls
``scan_in[3:0]``,                     in,    scan_clk   chains: 0 rx, 1 tx, 2 and 3 core
``scan_out[3:0]``                     out
``serdes_rx_data[39:0]``              in     rx_clk     SerDes word of this lane
``serdes_tx_data[39:0]``              out    tx_clk     SerDes word of this lane
``tmg_hf``                            in     core_clk   common hyperframe strobe
``hf_align``                          in     core_clk   with ``tmg_hf``, the core count aligned at
                                                        this strobe
``tx_offset[7:0]``                    in     core_clk   place of transmit timing on the core count,
                                                        in 1/32 basic frame, modulo 8 basic frames
                                                        (Hop forwarding)
``hop_hold``                          in     core_clk   hop-fed contexts whose count is not complete
                                                        take no hop sample (Hop forwarding)
``tmg_dl_slot``                       in     core_clk   a downlink read may leave the partition two
                                                        cycles after this input is high
``tmg_tx_hf``                         in     tx_clk     transmit hyperframe strobe
``tmg_tx_hfn[7:0]``,                  in     tx_clk     HFN and BFN of the transmit hyperframe
``tmg_tx_bfn[11:0]``
``cfg_req``, ``cfg_wr``,              in     core_clk   register slice from the register port
``cfg_addr[11:0]``,
``cfg_wdata[31:0]``
``cfg_ack``, ``cfg_rdata[31:0]``      out    core_clk   register slice answer
``link_irq``                          out    core_clk   OR of the link's masked events
``dl_wr_en``, ``dl_wr_addr[8:0]``,    out    core_clk   write port A of bank 2N
``dl_wr_data[29:0]``
``dl_rd_en``, ``dl_rd_addr[8:0]``     out    core_clk   read port B of bank 2N
``dl_rd_dfe``, ``dl_rd_tag[2:0]``     out    core_clk   the read sample goes to the DFE with this tag
``dl_rd_hop``,                        out    core_clk   the read sample goes to this hop destination
``dl_rd_hop_link[1:0]``,
``dl_rd_hop_ctx[3:0]``
``dl_rd_hop_mark[1:0]``               out    core_clk   marks of the read sample: bit 0 first slot
                                                        of its container, bit 1 first read since
                                                        the context started
``dl_rd_hop_frame[2:0]``              out    core_clk   basic-frame label of the sample written in
                                                        the cycle of the read (Hop forwarding)
``ul_wr_en``, ``ul_wr_addr[8:0]``,    out    core_clk   write port A of bank 2N+1
``ul_wr_data[29:0]``
``ul_rd_en``, ``ul_rd_addr[8:0]``     out    core_clk   read port B of bank 2N+1
``ul_rd_data[29:0]``                  in     core_clk   read data of bank 2N+1, registered beside the bank
``dfe_in_valid``,                     in     core_clk   uplink sample of this link's lane
``dfe_in_tag[2:0]``,
``dfe_in_data[29:0]``
``dfe_in_take``                       out    core_clk   the sample of two cycles before was taken
``dfe_in_room``                       out    core_clk   every enabled DFE-fed context has room
``hop_in_valid``,                     in     core_clk   hop sample for this link
``hop_in_ctx[3:0]``,
``hop_in_data[29:0]``
``hop_in_mark[1:0]``                  in     core_clk   marks of the hop sample, as
                                                        ``dl_rd_hop_mark``
``hop_in_frame[2:0]``                 in     core_clk   label of the hop sample, as
                                                        ``dl_rd_hop_frame``
``hop_in_drop``                       out    core_clk   the hop sample of two cycles before found no
                                                        live hop-fed context with its number
====================================  =====  =========  ===========================================

Delay-memory banks store a sample as 30 bits in data bits 29:0, with bits
31:30 written as 0. A downlink read issued in cycle ``t`` (``dl_rd_en``
leaving the partition register at ``t``) is captured by the bank at edge
``t+1``, and its data passes the pair's 2:1 select into the lane and hop
registers at edge ``t+2``, with the tag and destination that the top
carried along. An uplink read issued in cycle ``t`` returns on
``ul_rd_data`` from edge ``t+2``, from a register beside the bank. Links 0 and 2 may read in even cycles and links 1 and 3 in
odd ones (``tmg_dl_slot`` alternates, and the top drives it so), so each
pair select follows the cycle parity.
