Verification
============

The testbench drives the whole ``fde_top`` from its ports and checks every
port against the reference model, the ``fde_model`` package. The model makes
each downlink and uplink sample from its link, slot and frame or from its tag
and serial number, so every sample seen at a port names where it came from.
It also holds the 8b/10b tables, the control words and the container
arithmetic. The partition is tested inside the top as ``u_link0`` to
``u_link3``. The bench is ``tb/fde_tb.sv`` with its runs in
``tb/fde_tb_tests.svh``, and ``make -f tb/bench.mk bench`` runs them all.

A run is chosen with ``+test=NAME`` and passes when its last line is
``BENCH PASS``. Sign-off runs all twelve of the table below in Verilator with ``+period_ns=8``
on the RTL, again for every mutant, and on both netlists of each level
from three random starts and from all ones. Five of them start from a random
state (``+verilator+rand+reset+2``), and every run prints its start state
and simulator seed. Sign-off gives the seed (``+verilator+seed+1`` on the
RTL), while ``make -f tb/bench.mk bench`` gives each run its own. Note that
the simulator gives every word of one memory array the same random value,
so the memories start random per array and seed, not per word. CI runs the
twelve sign-off runs on every landing, with coverage and mutants, at both
levels. From release 2.0 on the RTL carries both fixes of release 1.1
(design review, rows 24 and 25); on the frozen RTL of releases 1.0 and 1.1,
``test=tx_phase`` and ``test=reset_sweep`` fail on row 24, which the bad
case of the reset sweep shows. ``test=uplink_start``, ``test=rx_arming``
and ``test=tx_realign`` cover the mends of release 2.1 (design review,
rows 35 to 39) and must fail on the RTL of release 2.0 (see Bad cases).

Checks in every run
-------------------

These checks run from the first judged cycle to the end of every run:

* In every core cycle, no control output is unknown, ``reg_ack`` lasts one
  cycle and answers a request within 16 cycles, ``reg_rdata`` is 0 outside
  ``reg_ack``, and ``reg_ack``, ``reg_irq``, ``dfe_ul_ready`` and
  ``dfe_dl_valid`` are low while ``core_rst_n`` is low.
* Every sample moved at the downlink port belongs to a live context of the
  lane's links with that tag, is the sample that the link sent, is
  sign-extended and comes in order. It must not leave before the sample
  ``DELAY`` later has arrived, nor later than the rx latency limit.
* Every transmit word is valid 8b/10b at the running disparity, with K28.5
  only at word 0 of a hyperframe and on all four links at once. The control
  words must be right, and each slot carries the next sample of the uplink
  context that owns it, or 0 where no context does. All-zero words are
  allowed only while ``tx_rst_n`` is low and for 8 words after it.
* 0.01 ns after ``core_rst_n`` falls, and so before any clock edge,
  ``reg_ack``, ``reg_irq``, ``dfe_ul_ready`` and ``dfe_dl_valid`` must be
  low. 0.01 ns after ``tx_rst_n`` falls, every ``serdes_txN_data`` must be 0.

Runs
----

======================  ====================================================================
run                     covers
======================  ====================================================================
``test=workload``       All eight carriers each way at full rate. It measures the DFE
                        rate of both directions, the link word rate and the rx latency,
                        and gives the activity for power.
``test=reset_core``     Downlink backpressure (``dfe_dl_ready`` low for 1, 3 and 100
                        cycles and at random), drop counts and events. ``core_rst_n``
                        alone in mid-traffic, reprogramming, a frame pulse off the
                        transmit count, and ``rx_rst0_n`` alone in mid-traffic.
``test=reset_all``      All six resets together from a random start, then
                        ``tx_rst_n`` and ``core_rst_n`` across the frame-event crossing,
                        and ``RTD`` invalid until a new stamp after ``tx_rst_n``.
``test=sync``           Sync loss and new release, deskew of links 4.2 us apart, the
                        overflow of a link 4.7 us early, code and disparity errors, hop
                        forwarding at a delay of 200 samples and ``rx_rst1_n`` alone in
                        mid-traffic.
``test=contexts``       ``RX_DESKEW`` of link 0 written in the cycle before the strobe
                        that starts its count, then ``RX_FILL`` within three words of a
                        link in the same phase. Shortest and longest delays, overlapping
                        and silent contexts, writes to live contexts, disable and enable
                        in mid-traffic, ``tx_rst_n`` alone in mid-traffic, and hop
                        forwarding with its fixed delay, collisions and drops. Last,
                        hops into link 0 contexts 5 and 7: a fixed delay of at least the
                        two programmed delays, and no underflow, overflow or drop.
``test=tx_phase``       ``tx_rst_n`` with a realignment at four ``tx_clk`` phases, and
                        ``RTD`` against the pins to within one word on every link, with
                        the comma at bit offsets 1 to 39. ``+rtd_offset=0`` puts every
                        comma at bit offset 0 (design review, row 25; ``make
                        -f tb/bench.mk rtd-offset0`` in ``make bench-sweeps``,
                        outside the sign-off runs), and ``rtd-offset0-bad`` must
                        see the 1.0 RTL read one word low there.
``test=registers``      Reset values, read-back of every writable register, unmapped and
                        read-only addresses, comma alignment at all 40 bit offsets with
                        a receive reset at each, events, interrupt masks, W1C
                        collisions, context underflow and overflow, and the re-arm.
``test=limits``         The longest delays on 16 and 256-entry rings, a delay equal to
                        the ring length, link 1 sliding against link 0 over two basic
                        frames, and single low cycles of ``dfe_dl_ready``.
``test=reset_sweep``    The sample of the reset sweep: receive resets of the four
                        links across the comma at which they enter sync, two of them with
                        the ``RTD`` receive toggle at 1, a transmit reset pair, and a core
                        reset while the links wait for sync again.
``test=uplink_start``   The delay of two one-slot DFE carriers per link against
                        ``DELAY`` basic frames plus ``TX_FILL`` / 15, after a first
                        pulse that comes before the transmit buffers hold ``TX_FILL``
                        words, and after ``tx_rst_n`` alone with a pulse 160 ns after
                        its release. The hop delay of every source slot before and
                        after three re-enables of a seven-slot destination, a 6 us
                        outage of a one-slot source, and a second bring-up with the
                        same registers. From the second part on, the transmit basic
                        frame of each hop container's first slot against the one that
                        the registers give (Interface, section "Hop forwarding"); one
                        hop feeds context 11, the highest.
``test=rx_arming``      ``RX_DESKEW`` of 8,349 and 8,350 against 16 on another link:
                        no release 8,000 cycles after the strobe, then ``RX_FILL``
                        within one or two words of that link. ``rx_rst1_n`` falling
                        0.25 ns before a ``core_clk`` edge with the mark toggle at 1:
                        the received HFN and BFN kept, and only the sync-lost event.
``test=tx_realign``     One underflow on every link from a ``TX_FILL`` of 2, below its
                        range, and a re-armed pulse that puts the new K28.5 two words
                        after Z.64. ``tx_rst_n`` falling 0.25 ns before a ``core_clk``
                        edge with the ``RTD`` stamp and underflow toggles at 1: ``RTD``
                        at the fourth edge invalid or the previous stamp, and no event.
======================  ====================================================================

``test=contexts``, ``test=limits`` and ``test=registers`` open with one
reset alone from the random start (core, transmit and receive, in that
order) before their usual first reset, and ``test=tx_phase`` resets each
link's receive side once its ``RTD`` receive toggle stands at 1.

Bad cases
---------

``make bench-sweeps`` builds the bench of each bad case from a copy of
``rtl/`` with patches of ``tests/cases`` taken out again (``patch -R``, in
reverse name order):

* ``release_2_2_rtl/mends.patch`` out of ``rtl/`` gives the RTL of
  release 2.2, on which every part of ``test=hop_rearm`` must fail (see
  Hop delay after a re-arm). Until the patch is written, the copy is
  ``rtl/`` itself.
* ``release_2_3_rtl/mends.patch`` out of ``rtl/`` gives the RTL of
  release 2.3, on which every part of ``test=hop_tx_align``,
  ``test=hop_core_reset`` and ``test=rx_reset_race`` must fail (see Hop
  delay after a transmit alignment and across core resets).
* ``release_2_0_rtl/2_mends.patch`` out of ``rtl/`` gives the RTL of
  release 2.0 with the simulated synchronizer route of
  ``release_2_0_rtl/1_route.patch``. ``make -f tb/bench.mk mends-bad``
  runs the three runs of the mends there with ``+error_limit=100``, so
  that a run does not end at its fifth error, and requires every message
  of the table below. Without the route, a reset and a toggle reach their
  synchronizers on the same edge and the faults of row 38 do not show.
* ``1_route.patch`` out of that copy gives the RTL of release 2.0.
* The two fixes of ``frozen_rtl`` out of the RTL of release 2.0 give the
  frozen RTL of releases 1.0 and 1.1, for the bad cases of the reset sweep
  and of ``RTD`` at bit offset 0.

======================  ================================================  ==========
run                     message required on the RTL of release 2.0        review row
======================  ================================================  ==========
``test=uplink_start``   ``samples left ... off DELAY``                    35
                        ``hop delay into link ... moved``                 37
``test=rx_arming``      ``was not released within``                       36
                        ``LINK_STATUS is ... after rx_rst1_n fell``       38
``test=tx_realign``     ``control word Z.64 is``                          39
                        ``RTD reads ... at the fourth core_clk edge``     38
======================  ================================================  ==========

Resets
------

Interface, section "Resets", gives each reset a minimum length of 49 ns and
says what the ports and registers show while it is held, once it has ended
and when it falls during a transfer between clocks. The core reset alone
falls at a random phase of ``core_clk``. The receive reset of link 1 falls
0.1 ns before a ``core_clk`` edge, and the transmit resets at phases
stepped across ``tx_clk`` and the frame event. A receive reset has no port
of its own clock, so its effect is read at the register port.
In ``test=reset_core`` the read of ``LINK_STATUS`` is taken at the first core
edge after ``rx_rst0_n`` falls, and the reset falls just after an
``rx_clk0`` edge. The in-sync level is cleared by the reset and crosses in
two stages, while the clear of the buffer takes one stage more, so no read
may show the link in sync and no longer released.

The bench models ``RTD`` from the pins. The receiver takes the first K28.5
after its reset as a lock and flips the receive toggle of ``rtd_capture``
at every later hyperframe start, which is stamped once the transmit side
has started a hyperframe since its reset and the core side runs. The bench
therefore knows when the toggle stands at 1 and which stamp ``RTD`` must
show, to within one word.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - case
     - ``core_rst_n``
     - ``rx_rst0_n`` to ``rx_rst3_n``
     - ``tx_rst_n``
   * - alone in mid-traffic
     - ``test=reset_core``, 49 to 79 ns
     - ``test=reset_core`` (link 0), ``test=sync`` (link 1),
       ``test=registers`` (every link, 41 times, idle words only)
     - ``test=contexts``, ``test=tx_phase``, ``test=uplink_start``
   * - ports checked while held, before the next clock edge
     - every run, at 0.01 ns
     - ``LINK_STATUS`` taken at the first core edge after the fall
       (``test=reset_core``), and read a few cycles after the fall in
       every reset of ``test=registers``
     - every run, at 0.01 ns
   * - access in the first cycle after the reset ends
     - a register read and a DFE sample raised before the release
       (``test=reset_core``, ``test=reset_all``, ``test=reset_sweep``)
     - a ``LINK_STATUS`` read (``test=reset_core``, ``test=sync``)
     - the DFE supply resumes (``test=contexts``, ``test=tx_phase``,
       ``test=reset_all``), and a ``LINK_STATUS`` read is raised in that
       cycle (``test=reset_all``, ``test=reset_sweep``)
   * - minimum length, alone
     - ``test=reset_all``, 5 times, ``test=reset_sweep``
     - ``test=reset_core``, ``test=sync``, ``test=registers``,
       ``test=tx_phase``, ``test=reset_sweep``
     - ``test=reset_all``, 12 times, ``test=reset_sweep``
   * - minimum length, together
     - ``test=reset_all``: all six, started within 5 ns in random order
     - as for ``core_rst_n``
     - as for ``core_rst_n``
   * - from a random start, alone
     - ``test=contexts``: registers, ports and ``RTD`` as Interface,
       section "The state from power-up", gives
     - ``test=registers``: each link in turn, read after a core reset
     - ``test=limits``: zero words, then D0.0 words on all links
   * - from a random start, together
     - ``test=reset_all``, after 300 to 500 ns of clocks with no reset
     - as for ``core_rst_n``
     - as for ``core_rst_n``
   * - with the ``RTD`` receive toggle at 1
     - .
     - ``test=tx_phase`` (every link), ``test=reset_sweep`` (links 2 and 3)
     - .
   * - 0.25 ns before a ``core_clk`` edge, a toggle that the reset clears
       at 1
     - .
     - ``test=rx_arming`` (link 1, mark toggle)
     - ``test=tx_realign`` (``RTD`` stamp and underflow toggles)
   * - in each cycle of a transfer between clocks
     - the frame event (``test=reset_all``), one sample step
       (``test=reset_sweep``), and the full sweep
     - one step on each link across the sync comma
       (``test=reset_sweep``), and the full sweep
     - the frame event (``test=reset_all``), one pair
       (``test=reset_sweep``), and the full sweep

In the other runs the first reset also follows the start state, after
64 ns of clocks, but it is long: it is released at 120 to 260 ns.

Reset sweep
-----------

The sweep resets one domain at an offset from the K28.5 of a hyperframe
start at the pins. The receive marks, the ``RTD`` receive toggle and its
stamp, the in-sync level and the buffer pointers all cross within 16 words
after it. Between the commas, transmit resets are also stepped from the
first transmit hyperframe start after a frame pulse, which covers the
transmit strobe, the transmit mark, the framer's alignment and the
transmit-aligned level. After every step the bench checks what Interface,
section "Resets", gives for that reset (status bits, ``RX_FILL``, ``RTD``
against the pins, every event register) and that the traffic recovers:
the links are released again, and the downlink and uplink of every link
move samples.

The common strobe falls 2 us after the commas. A receive step restarts the
far end 0.5 us after the comma, so the link is in sync again just before
the next strobe and a round of four receive steps (one per link) takes one
hyperframe. Each receive round moves the commas 0.5 us towards the strobe,
and a core round, whose frame pulse places the strobe afresh, puts it back.

==================  ====================================  ========  ============
part                steps                                 offsets   rounds
==================  ====================================  ========  ============
receive             every link, -2 to +18 words           1/4 word  one per four
core                -2 to +16 words                       8 ns      two each
transmit, comma     -2 to +16 words                       1/2 word  one each
transmit, between   -4 to +12 words after the strobe      1/2 word  in the rounds
==================  ====================================  ========  ============

The core offsets carry a random part of a cycle. ``+sweep=full`` runs every
step and ``+part=rx``, ``core`` or ``tx`` one part, while the default
(``+sweep=sample``) runs the fixed sample that sign-off and CI run. The full
sweep is ``make -f tb/bench.mk reset-sweep``, which runs the three parts side
by side and fails when one of them does not end in ``BENCH PASS``, unless
``signoff/pending`` lists it. It is part of ``make signoff`` and of the
release, but not of CI: CI runs the sample, which is one of the sign-off
runs. On the RTL of release 2.0 the full sweep passes in all three parts
(run r12, seed 1: 90 receive, 37 core and 103 transmit steps, 236 s side by
side), as it did on the ECO RTL of release 1.1 (run r10, 227 s) and with
the stamp patch alone (r09, 260 s). Its bad case runs on the frozen RTL of
releases 1.0 and 1.1 (see Bad cases), on which the sample must fail on a
false round-trip stamp.

After a core reset the links are released at the strobe of the new frame
pulse, and the bench checks the downlink there. The uplink runs again only
once the framers have aligned to the mapper at a transmit hyperframe strobe
after that pulse, so the bench checks it a hyperframe later, in the sample
as in the core part.

The sweep first failed for three faults of the bench, not of the design,
fixed before it passed: a counted uplink sample whose serial number was
32766 was taken for an injected one and offered again, so each tag's
stream broke after 32,766 samples, and the junk samples' serial field
0x7FFF was also that of a real sample (serial fields now count modulo
32,767); the
sample checked the uplink too soon after its core reset; and the check of
the core-domain outputs during ``core_rst_n`` judged them at the very edge
at which the reset fell, before they could follow it in the same time step
(the check 0.01 ns after the fall covers that instant).

Hop delay after a re-arm
------------------------

``test=hop_rearm`` runs one hop in each of four parts, each from its own
bring-up. The four links start their hyperframes together, are in sync at
the strobe of the first pulse and are released together with one
``RX_DESKEW``, and ``TX_FILL`` is 16. The pulse is placed so that the
source link keeps the deskew fill of the table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 10 6 18

   * - part
     - source (downlink)
     - destination (uplink)
     - ``RX_DESKEW``
     - fill
     - move of the timing
   * - 1a
     - link 0 context 0, slots 3 to 7, ring 17, ``DL_DELAY`` 10
     - link 3 context 5, slots 8 to 12, ring 59, ``UL_DELAY`` 5
     - 4,081
     - 31
     - re-arm, 3,701 cycles
   * - 1b
     - link 0 context 0, slots 10 to 12, ring 22, ``DL_DELAY`` 20
     - link 1 context 1, slots 3 to 5, ring 27, ``UL_DELAY`` 7
     - 2,711
     - 24
     - re-arm, 6,378 cycles
   * - 2
     - link 1 context 0, slots 7 to 9, ring 19, ``DL_DELAY`` 13
     - link 3 context 0, slots 9 to 11, ring 24, ``UL_DELAY`` 2
     - 3,390
     - 17
     - re-arm, 4,058 cycles
   * - 3
     - as 1a
     - as 1a
     - 4,081
     - 31
     - ``tx_rst_n``, 3,734 cycles

A re-arm writes ``TMG_CTRL`` with 1 and sends the next pulse the given
number of core cycles after a strobe of the old count, as the bench places
strobes (four cycles after the edge that samples the pulse). Part 3 instead
resets the transmit side alone and sends a pulse that far after a strobe,
off the core count, so that it aligns transmit timing alone and sets
``TMG_EVENTS`` bit 0. Once the uplink has restarted, the delay of every
source slot (from the ``rx_clk`` edge that samples the sample's last bit to
the launch of the transmit word that ends its slot) is the reference.
Parts 1a, 1b and 3 then disable and enable the source and the destination
in turn, six times, each off for 2.0 to 7.5 us with the same register
value, and every enable must keep the reference to within one word. Each
source outage must also underflow the destination. Part 2 requires that
every slot of the destination carry its source sample, one source
container per basic frame, with ``LINK_EVENTS`` bit 5 still clear after a
clear: for 25 us before the re-arm, for 25 us after the restart, and for
10 us after the destination is enabled again.

Whether a hop's start meets a basic-frame step of the mapper depends on
phases well below a word. The run therefore sets the clock phases itself
and starts the links on a grid of 2,000 words, which is also 4,069 core
cycles, and the pulse offsets and start words of the parts put the hop's
start at such a step. ``+part=1a`` (or ``1b``, ``2``, ``3``) runs one part,
and the default runs all four in turn. ``make -f tb/bench.mk hop-rearm``
runs the four parts side by side and fails unless each ends in ``BENCH
PASS``. The run is not one of the sign-off runs.

On the RTL of release 2.2 every part fails (seed 1, 13 s side by side,
37 s for the four parts in one run):

====  ==================================================================
part  first failure
====  ==================================================================
1a    3,032.1 ns after the re-arm, 1,990.5 ns after the source was
      enabled again (-64 words); the delay moved at 4 of 6 enables
1b    3,585.5 ns after the re-arm, 3,325.1 ns after the destination was
      enabled again (-16 words), and at all 6 enables
2     192 of 288 source samples in their slots in the 25 us after the
      restart, with an underflow, and 78 of 117 after the destination
      was enabled again; 288 of 288 before the re-arm
3     1,990.5 ns after the transmit alignment, 2,250.9 ns after the
      destination was enabled again (+16 words), at 4 of 6 enables
====  ==================================================================

On the RTL of release 2.3 every part passes (seed 1, 12 s side by side,
run r16): the delays after the move are 2,511.3 ns (1a and 3) and
3,845.9 ns (1b) at every enable, and part 2 carries 288 of 288 source
samples after the restart and 117 of 117 after the destination is enabled
again, with ``LINK_EVENTS`` bit 5 clear.

``make -f tb/bench.mk hop-rearm-bad`` runs the parts on the RTL of
release 2.2 with ``+error_limit=100`` and requires each part's own
message (``hop delay from link ... moved after`` in parts 1a, 1b and 3,
``after the re-arm ... underflowed and carried`` in part 2).

Hop delay after a transmit alignment and across core resets
------------------------------------------------------------

Three runs cover the hop delay after a transmit alignment off the core
count, the hop delay across ``core_rst_n`` alone, and a receive reset that
falls next to a read of the receive buffer. They are not sign-off runs.

``test=hop_tx_align`` brings up one hop per part as ``test=hop_rearm``
does, with ``TX_FILL`` 93 on the destination link. ``tx_rst_n`` alone is
then held for 231 ns and falls 865 core cycles before a pulse that comes
the given number of cycles after a strobe of the core count, so that the
pulse aligns transmit timing alone (``TMG_EVENTS`` bit 0). Once the uplink
has restarted, the delay of every source slot is the reference. The
destination, the source and the destination again are then enabled after
2.0, 3.1 and 4.2 us off, and every enable must keep the reference to
within one word.

.. list-table::
   :header-rows: 1
   :widths: 6 32 32 10 6 14

   * - part
     - source (downlink)
     - destination (uplink)
     - ``RX_DESKEW``
     - fill
     - pulse
   * - a
     - link 0 context 0, slot 1, ring 15, ``DL_DELAY`` 2
     - link 2 context 3, slot 8, ring 34, ``UL_DELAY`` 1
     - 5,220
     - 122
     - 8,010 cycles
   * - b
     - link 2 context 0, slots 6 to 11, ring 5, ``DL_DELAY`` 3
     - link 3 context 2, slots 6 to 11, ring 43, ``UL_DELAY`` 1
     - 4,819
     - 100
     - 3,071 cycles
   * - c
     - link 1 context 0, slots 11 to 15, ring 36, ``DL_DELAY`` 1
     - link 0 context 7, slots 1 to 5, ring 37, ``UL_DELAY`` 1
     - 5,761
     - 100
     - 2,196 cycles

The delay moves only when the first count after the restart completes on
a sample that the source read before the new offset reached its labels,
which depends on where the pulse falls in a basic frame of the source. We
stepped the pulse over one basic frame (33 offsets) on the RTL of release
2.3: in each part four offsets in a row moved the delay (a: 8,009 to
8,012, b: 3,070 to 3,073, c: 2,194 to 2,197), and the offsets of the table
lie inside those windows.

``test=hop_core_reset`` runs one hop within link 2, from context 0 (slots
13 and 14, ring 10, ``DL_DELAY`` 8) to context 7 (slots 10 and 11, ring
146, ``UL_DELAY`` 5), with ``RX_DESKEW`` 6,674 and ``TX_FILL`` 16. Twice,
``tx_clk`` runs 1 ps per period slow (61 ppm) for 49 us, which moves
transmit timing about 3 ns later against ``core_clk``, and the hop delay
is taken. ``core_rst_n`` alone then falls for 49 to 69 ns, the same
registers and ``RX_DESKEW`` are written, and the next pulse comes a whole
number of 25,000 core cycles after the first, on the timing that transmit
timing kept. The delay after each reset must be the one just before it,
which already holds the drift, to within one word. The word count that
transmit timing answers moves when a ``tx_clk`` edge passes the
``core_clk`` edge at which the frame event crosses, so the ``tx_clk``
phase decides at which reset that happens. The run sets it to 15.5 ns,
where it is the second reset. A single step of 3 ns met it at phases of 1
to 3 ns and two steps at 15 and 16 ns.

``test=rx_reset_race`` gives the four links one ``rx_clk`` phase, starts
them together and runs the eight downlink carriers to the DFE. Each link
in turn is reset alone for 49 ns, falling 0.25 ns before a ``core_clk``
edge. A word left the receive buffer of release 2.3 81.1 to 113.4 ns
after the word ``RX_FILL`` IQ words later reached the pins, one core cycle
earlier than now (Interface, section "Programming rules and collisions"),
so IQ word 14 of a basic frame is read at one of about five core edges. Each step places the reset one edge
before one of them, in a basic frame whose word sits at the same phase
against ``core_clk``, and two rounds of four steps go from one edge before
that window to two after it. After each reset ``LINK_STATUS``,
``RX_FILL`` and ``LINK_EVENTS`` are read, and the far end starts a new
hyperframe so that the link is released again at the strobe after next.
Every DFE sample is judged as in every run, so a word that the receive
side did not write, or a sample from before the reset, fails the run.

``make -f tb/bench.mk hop-align``, ``hop-core-reset`` and
``rx-reset-race`` run the parts of each run side by side and fail unless
each ends in ``BENCH PASS``. Their bad cases (``hop-align-bad`` and so on)
run on the RTL of release 2.3 with ``+error_limit=100`` and require each
part's own message:

====================  ==================================================  ==========================
run                   on the RTL of release 2.3 (seed 1)                  after the mends
====================  ==================================================  ==========================
``hop_tx_align`` a    4,985.3 ns after the alignment, 5,506.1 ns after    5,506.1 ns at every enable
                      the destination was enabled again (+32 words)
``hop_tx_align`` b    4,122.6 ns, then 4,383.0 ns (+16 words)             4,383.0 ns at every enable
``hop_tx_align`` c    5,074.3 ns, then 4,293.1 ns (-48 words)             4,293.1 ns at every enable
``hop_core_reset``    3,729.3 ns before the second reset, after 6.0 ns    the delay before each reset
                      of drift, 3,468.9 ns after it (-16 words)           at both resets
``rx_reset_race``     stops 24.25 ns after ``rx_rst3_n`` fell (step 2):   all eight steps, no error
                      ``hold_alone`` failed in ``rx_demap`` of link 3
====================  ==================================================  ==========================

Open
----

* ``test=hop_rearm`` moves the timing of a running hop at one phase per
  part, each placed at a basic-frame step of the mapper. It does not
  sweep the re-arm phase or the phases of the clocks.
* ``test=hop_tx_align`` and ``test=hop_core_reset`` meet their faults at
  one pulse offset per part and one ``tx_clk`` phase, found by stepping
  them on the RTL of release 2.3. The runs do not sweep them. The first
  case of ``test=hop_tx_align`` ran beside three other hops where it was
  found, and the run leaves them out.
* ``test=rx_reset_race`` places its resets from release 2.3's 81.1 ns,
  not from the buffer's read edges, and on the RTL of release 2.3 only
  one of its eight steps meets the fault. Its bad case matches the
  simulator's report of the failed assertion, since the run stops there
  and the bench prints nothing of its own.
* No run forces an underflow restart of a hop-fed context while its
  source keeps sending. The source outages of ``test=hop_rearm`` underflow
  the destination, but its count then starts again from the source's
  start mark. The read frame after an underflow restart follows from the
  same rule as after an enable, which the re-enable and the bring-up of
  ``test=uplink_start`` judge.
* The first read of a hop-fed context lies 1 to 5 basic frames after its
  count completes by the plan's estimate; the runs of the bench give 3.0
  to 3.6 (uplink_start over its 20 start phases, RTL with a probe that is
  not in the tree). No run sets the label, slot and ``TX_FILL`` to the
  corners of that estimate.
* The skew runs of ``test=rx_arming`` and ``test=tx_realign`` rely on the
  simulated route of ``sync_bit`` and so exercise the one-edge lead only
  on the RTL. Netlists have no such delay. The synthesis tool's chip lint
  rules refuse the simulated delay, and we do not run that rule set.
* The receive event toggles of ``link_dl`` keep the level route in
  simulation, so no run gives them the lead. Their edge is taken a stage
  after the mask by construction.
* The false transmit mark of ``tx_buf`` after a core reset has no effect
  at the ports, so no port check can fail on it. Its mend is covered only
  by the other runs and the reset sweep passing.
* ``RX_DESKEW`` of 16,383 is not simulated. Only 8,349 and 8,350 are run
  above a hyperframe.
* The twelve runs take 42 s in all under sign-off (the partition's
  release run of r17), against the 40 s that it asks for, so its
  gate-level runs and mutants run slower.

The partition's mutant draw below is that of run r17's release run, and
the top's that of run r13's. The draw comes from each expression's text,
so new RTL moves part of it. ``sync_bit`` is simulated whole in the mutant
runs (``[[mutants.keep]]``), because its simulated route is a delay that
the mutant runs would drop.

* The partition's release run caught 28 of the 30 mutants drawn over all
  modules and 16 of 20 in control logic. ``test=contexts`` catches three
  that survived in r16: ``tmg_hf`` inverted in the enable of ``rx_buf``'s
  count gate, by its write of ``RX_DESKEW`` in the cycle before a strobe,
  and the set value of ``tx_ctx``'s ``reading_q`` stuck at 1 in context 7
  and bit 3 of the taken count stuck at 1 in context 5, by its hops into
  those contexts. Two survive: ``run`` stuck at 1 in the issue condition
  of ``tx_map``, which issues one slot more in the cycle in which ``run``
  falls, when the contexts stop in the same edge, and ``u_ul.dfe_in_take``
  with its reset taken away, which loads 0 in the first edge of a reset
  and whose only user is cleared by the same reset. Read from the RTL
  (not proved). The control survivors include ``tx_ctx``'s ``drain`` stuck
  at 0, ``slot == first_word`` inverted in ``rx_ctx``,
  ``u_dl.u_port.dl_wr_en`` without reset and an entry compare of
  ``tx_ctx``'s FIFO stuck at 1 in its clock gate.
* The top's release run caught all 30 mutants over all modules and 16
  of 20 in control logic. Four survive and are not counted as caught:
  ``k28`` inverted in one symbol decoder of ``u_link1`` and
  ``u_link1.hop_valid_q`` with its reset taken away, as in 2.0, and bit 4
  of ``rx_ctx``'s ``read_slot`` in two contexts, stuck at 0 and inverted in
  its restart value. Read from the RTL (not proved): a container ends at
  slot 15, so the bit is 0 in every run and the stuck-at mutant changes
  nothing reachable; the inverted restart value misplaces the first-slot
  marks of that context's hop samples, and no run sends hop traffic from
  that context. ``hop_valid_q`` loads ``hop_in_valid`` while the reset is
  held, which a flop of the top's hop switch on the same core reset holds
  low.
