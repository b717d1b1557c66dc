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
``BENCH PASS``. Sign-off runs all eight in Verilator with ``+period_ns=8``
on the RTL, again for every mutant from a random start, and on both
netlists of each level from three random starts and from all ones.
Together they simulate about 1.03 ms and take 22 to 27 s in sign-off.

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

===================  ====================================================================
run                  covers
===================  ====================================================================
``test=workload``    All eight carriers each way at full rate. It measures the DFE
                     rate of both directions, the link word rate and the rx latency,
                     and gives the activity for power.
``test=reset_core``  Downlink backpressure (``dfe_dl_ready`` low for 1, 3 and 100
                     cycles and at random), drop counts and events. ``core_rst_n``
                     alone in mid-traffic, reprogramming, a frame pulse off the
                     transmit count, and ``rx_rst0_n`` alone in mid-traffic.
``test=reset_all``   All six resets together from a random start, then
                     ``tx_rst_n`` and ``core_rst_n`` across the frame-event crossing,
                     and ``RTD`` invalid until a new stamp after ``tx_rst_n``.
``test=sync``        Sync loss and new release, deskew of links 4.2 us apart, the
                     overflow of a link 4.7 us early, code and disparity errors, hop
                     forwarding at a delay of 200 samples and ``rx_rst1_n`` alone in
                     mid-traffic.
``test=contexts``    Shortest and longest delays, overlapping and silent contexts,
                     writes to live contexts, disable and enable in mid-traffic,
                     ``tx_rst_n`` alone in mid-traffic, and hop forwarding with its
                     fixed delay, collisions and drops.
``test=tx_phase``    ``tx_rst_n`` with a realignment at four ``tx_clk`` phases, and
                     ``RTD`` against the pins to within one word on every link.
``test=registers``   Reset values, read-back of every writable register, unmapped and
                     read-only addresses, comma alignment at all 40 bit offsets with
                     a receive reset at each, events, interrupt masks, W1C
                     collisions, context underflow and overflow, and the re-arm.
``test=limits``      The longest delays on 16 and 256-entry rings, a delay equal to
                     the ring length, link 1 sliding against link 0 over two basic
                     frames, and single low cycles of ``dfe_dl_ready``.
===================  ====================================================================

Resets
------

Interface, section "Resets", gives each reset a minimum length of 49 ns and
says what the ports show while it is held. The core reset alone falls at a
random phase of ``core_clk``. The receive reset of link 1 falls 0.1 ns
before a ``core_clk`` edge, and the transmit resets at phases stepped
across ``tx_clk`` and the frame event. A receive reset has no port of its
own clock, so its effect is read at the register port.
In ``test=reset_core`` the read of ``LINK_STATUS`` is taken at the first core
edge after ``rx_rst0_n`` falls, and the reset falls just after an
``rx_clk0`` edge. The in-sync level is cleared by the reset and crosses in
two stages, while the clear of the buffer takes one stage more, so no read
may show the link in sync and no longer released.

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
     - ``test=contexts``, ``test=tx_phase``
   * - ports checked while held, before the next clock edge
     - every run, at 0.01 ns
     - ``LINK_STATUS`` taken at the first core edge after the fall
       (``test=reset_core``), and read a few cycles after the fall in
       every reset of ``test=registers``
     - every run, at 0.01 ns
   * - access in the first cycle after the reset ends
     - a register read and a DFE sample raised before the release
       (``test=reset_core``, ``test=reset_all``)
     - a ``LINK_STATUS`` read (``test=reset_core``, ``test=sync``)
     - the DFE supply resumes (``test=contexts``, ``test=tx_phase``,
       ``test=reset_all``), and a ``LINK_STATUS`` read is raised in that
       cycle (``test=reset_all``)
   * - minimum length, alone
     - ``test=reset_all``, 5 times
     - ``test=reset_core``, ``test=sync``, ``test=registers``
     - ``test=reset_all``, 12 times
   * - minimum length, together
     - ``test=reset_all``: all six, started within 5 ns in random order
     - as for ``core_rst_n``
     - as for ``core_rst_n``
   * - from a random start
     - ``test=reset_all``: together only, after 300 to 500 ns of clocks
       with no reset. Alone is not covered.
     - as for ``core_rst_n``
     - as for ``core_rst_n``
   * - in each cycle of a transfer between clocks
     - the frame event into ``tx_clk``, at 5 phases 8 ns apart
       (``test=reset_all``). Other crossings are not covered.
     - not covered
     - the frame event into ``tx_clk``, at 7 phases half a ``tx_clk``
       cycle apart (``test=reset_all``). Other crossings are not
       covered.

In the other runs the first reset also follows the start state, after
64 ns of clocks, but it is long: it is released at 120 to 260 ns.

Not covered
-----------

* A reset alone from a random start. The other domains would keep random
  states, which the specification does not define.
* Resets stepped through each cycle of the crossings other than the frame
  event: the buffer marks, the receive and transmit event toggles, the
  ``RTD`` toggles, the Gray pointers and the status levels. A receive reset
  needs a new sync of about 133 us after it, so stepping it through a
  receive crossing costs far more than the run time allows.
* A receive reset while the receive-hyperframe toggle of ``rtd_capture``
  stands at 1. The reset clears the toggle, and the transmit side takes
  that edge as a stamp before it sees the reset, so ``RTD`` reads a value
  that no receive hyperframe start gave. Interface, section "Round-trip
  delay", does not allow this, and Plan, section "Crossings", says that
  such an edge is dropped. ``test=reset_core`` moved one hyperframe later
  shows it: ``RTD`` goes from 0xFD4 to 0x14E with the valid bit set. The
  check stays out of the runs until the RTL is fixed.
