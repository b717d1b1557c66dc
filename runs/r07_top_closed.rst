Top timing closed: bank read-clock lead and a tree for the scan clock
=====================================================================

r06 left the top 0.479 ns short of setup at the slow corner, with lane
capacitance, clock slew, antenna, shift-mode hold and scan-stitching misses
beside it. All of them traced back to the clock trees and to the hold
buffers that shift mode asked for. Both levels were rebuilt from synthesis
at eight threads for each step below.

Cause
-----

The failing write path of r06 was not a wire. From ``u_link0/ul_wr_data[23]``
to bank 1 ``A_DIN[23]`` it held 16 hold buffers (6 ns at the slow corner),
all put in by the shift-mode hold repair. Sign-off read that path with
+2.1 ns of hold at the fast corner, so none of them were needed in
functional mode. Two things made shift mode ask for them:

* The tree builder had made four copies of the core clock mux. The scan
  clock reached the copy that fed the banks 0.66 ns after the original,
  which fed the partitions' clock pins.
* Placement had repaired the scan clock net as data. Its branches reached
  the six clock muxes between 0.44 and 1.77 ns at the fast corner, so every
  path between two functional domains became a hold check with up to 1.3 ns
  of skew in shift mode. The repair ran out of its buffer budget at 2,445
  cells with -0.42 ns left.

::

    r06 shift-mode hold repair, on the functional tree
    worst slack min -0.534
    [INFO RSZ-0032] Inserted 2445 hold buffers.
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 2445 buffers

The read path from the bank clock through the pair select was the other
part of the miss. The banks' clock pins sat 0.52 ns after the capture
registers, where the plan needs them at or before.

Fixes
-----

* The tree builder may copy no clock gate or mux (in ``tools/hooks/cts.tcl``).
* The banks' ``B_CLK`` pins get a negative latency of 0.5 ns before the tree
  is built, which the tree builder turns into a lead. ``A_CLK`` stays level
  with the other sinks, since the write data comes from the partitions.
* In the shift-mode step the buffers and inverters on the scan clock are
  taken out and the net gets a tree of its own, balanced to the registers
  behind the six muxes. A first try that left an inverter pair in place
  balanced nothing behind it, and flat shift-mode hold still missed by
  0.425 ns inside ``u_link1``, whose ``rx_clk`` pin saw the scan clock about
  1 ns before its ``tx_clk`` pin.
* Scan inputs are repaired for shift-mode hold.
* The partition drives its 40 transmit outputs from ``sg13g2_buf_8`` port
  buffers that the repairs keep, so the top's lane-0 wires no longer load a
  ``sg13g2_buf_1`` hold buffer past its 300 fF limit.
* Scan stitching traces a flop's data source back through buffers, so chain
  16 no longer ends on ``u_tx_timing.u_core_run_sync.meta`` behind a
  buffered reset net, and it removes the buffers between the RTL tie and a
  top scan output, which had left each of ``scan_out[16]`` to
  ``scan_out[23]`` with two drivers.

Results
-------

=============================================  ==================  ==================
figure                                         r06 (e1e2860)       r07 (4ba6567)
=============================================  ==================  ==================
top setup, sign-off, slow corner               -0.479              +0.696
top hold, sign-off, worst over modes and       -0.508 (shift)      +0.056
corners
top hold buffers, shift step / other steps     2,445 / 2,087       148 / 983
top clock pins over the slew limit             19                  0
top pins over the capacitance limit            39                  0
antenna faults at the top                      1                   0
flat setup, functional, slow                   -0.346              +0.661
flat hold, functional, worst corner            +0.057              +0.044
flat hold, shift mode, slow / fast             -0.673 / -0.436     +0.181 / +0.018
core_clk insertion / skew, flat                3.257 / 1.017 ns    2.685 / 0.708 ns
tx_clk skew, flat                              0.373 ns            0.495 ns
partition setup / hold, flow, extracted        +1.122 / +0.076     +0.994 / +0.052
router violations, both levels                 0                   0
=============================================  ==================  ==================

The r06 column was measured again on a rebuild of commit ``e1e2860``,
which gave the top the same sign-off figures as r06 had recorded.
The top's figures come from ``signoff run signoff/fde_top.toml --only``
with every group but lock, design, bench, coverage, mutants, gatesim, drc
and lvs, which ended ``SIGNOFF PARTIAL: 20 passed``. The flat figures come
from ``make check-flat`` on the same databases. The fast-corner shift-mode
hold of +0.018 ns, at ``u_link2/u_dl.u_locked_sync.meta``, is the thinnest
margin left.

Whole sign-off runs
-------------------

Both levels then had whole runs with ``--record``, the layout of ``4ba6567``
and the bench of ``1928edf``. The top's first whole run, on the older bench,
failed gate-level simulation in all 24 items: an RTL assertion of the
partition fired at 4 ns, before any reset, from a random start state. The
bench now holds assertions off until the first reset, and both levels then
passed every gate-level run.

::

    fde_top   PASS  drc          3 of 3 items passed, 780 s
    fde_top   PASS  lvs          11 of 11 items passed, 818 s
    fde_top   PASS  gatesim      16 of 16 items passed, 766 s
    fde_top   PASS  mutants      2 of 2 items passed, 1325 s
    fde_top   OPEN  levels       0 of 1 items passed, 0 s
    fde_top   SIGNOFF OPEN fde_top (not signed off): 29 passed; open: levels
    fde_link  PASS  drc          3 of 3 items passed, 2319 s
    fde_link  OPEN  mutants      1 of 2 items passed, 1374 s
              fail all: 83.333 % (at least 85), 25 of 30 caught
    fde_link  SIGNOFF OPEN fde_link (not signed off): 27 passed; open: mutants

The partition misses the mutant bar by one mutant, and the top's only open
item is that partition verdict. The top ran its decks without the kit's
extra rules, as a release run of over 10,000 cells does; the partition ran
them with.

Not checked
-----------

The stricter copy of the kit's antenna deck that the sign-off command's
notes describe (diodes counted only where a net has none of its own) was run
once by hand on the top's GDS of ``4ba6567`` and reported no marker in 29
minutes. One of the three edits that make that copy matched no line of this
version of the deck, and the copy was not tried on a layout with a known
fault, so its clean result is weaker than a sign-off item. The top's
utilization was not changed, and stays at 20.4%.
