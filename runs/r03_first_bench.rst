First bench runs on the full RTL
================================

The bench's eleven runs were built in the simulator as sign-off builds
them and run on the complete RTL at ``CONTEXTS`` 12.

First pass: eight of eleven passed. The failures were:

* ``test=reset_core`` and ``test=reset_all``: ``DFE_EVENTS after the core
  reset at 5000 is 00000000, expected 00000800``. An uplink sample with an
  unowned tag in the first cycle after a reset raised no event, because
  the top suppressed the event while a transmit side was held. The
  interface gives no such exception, so the suppression was removed.
* ``test=reset_core``: ``link 0 control word Z.64 is 00000000, expected
  00000003 (HFN 3)``. A frame pulse that realigned the core count after a
  core reset alone also realigned transmit timing. Now only a re-arm or a
  transmit reset realigns it.
* ``test=hop``: ``HOP_EVENTS is 00000000, expected only link 2's drop``.
  A hop sample sent to an uplink context that takes the DFE is refused
  inside the partition, and the boundary carries no signal for it, so the
  top never sets the hop event. This is still open.

Second pass: ten of eleven pass, and ``test=hop`` still fails.

===============================  ==========  ==========
figure (workload)                value       limit
===============================  ==========  ==========
``FIGURE dfe_msps``              245.76      245.76 min
``FIGURE link_word_rate_pct``    100         100 min
``FIGURE rx_latency_ns``         226.18      201.38 max
===============================  ==========  ==========

The rx latency misses by 24.8 ns, about three core cycles. The stage
count of the downlink against the plan's 5 rx_clk plus 15 core cycles is
being worked through, and the miss stays listed until then.

The runs took 62 s in all under sign-off, against the 40 s it asks for.
Most of the time goes into the simulator's handling of about a thousand
gated clocks.

Third pass, on commit ``7713f19``: the downlink was shortened by two core
cycles and one ``rx_clk`` (comma offsets 1 to 40, the rx buffer read
merged into the synchronizer, bank write and delayed read in one slot).
Ten of eleven runs pass, and ``FIGURE rx_latency_ns`` is 210.18. About
33 ns of that is two words of deskew fill, because the bench arms each
link a little before its hyperframe mark is readable. The specification
must state that readiness point before the figure can be judged.
