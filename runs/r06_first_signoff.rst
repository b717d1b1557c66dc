First routed top and the first whole sign-off run of the partition
===================================================================

The partition was rebuilt on commit ``4a0e7e6`` (the receive-buffer release
fix and the bench whose resets start high) and given a whole sign-off run
with ``--record``. The top was routed on commit ``16ddd12`` against that
partition's views.

Partition sign-off
------------------

The run ended ``SIGNOFF FAIL fde_link (not signed off): 27 passed; failed:
mutants``. Every other group passed, DRC (2,752 s) and LVS among them. Lines
from its report:

::

    PASS  equiv        6 of 6 items passed, 176 s
    PASS  bench        17 of 17 items passed, 209 s
    PASS  slack        36 of 36 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  gatesim      24 of 24 items passed, 686 s
    PASS  ir           2 of 2 items passed, 826 s
    PASS  lvs          10 of 10 items passed, 853 s
    FAIL  mutants      1 of 2 items passed, 1080 s
            fail all: 73.333 % (at least 85), 22 of 30 caught
    PASS  drc          3 of 3 items passed, 2752 s

Its figures: setup slack +1.051 ns and hold slack +0.068 ns over every mode
and corner, 23,354 cells after synthesis, 0.646 mm2 of cells, 21.3 mW in the
workload. The mutant miss was listed in ``signoff/pending`` after the run
had started, so the verdict reads FAIL and not OPEN. The survivors are flops
whose reset only repeats what their inputs clear anyway, the running
disparity after ``tx_rst_n``, which the interface leaves free, and corners
that need a hyperframe more of simulation.

Two faults came up on the way to this run:

* Gate-level simulation from random starts failed 22 of 24 runs, because a
  flop behind a shut clock gate whose reset had stood low since time zero
  never saw an asserting edge. The bench now starts its resets high and
  asserts them once every clock has run, and the register port's answer
  gate opens in reset.
* With the reset release moved, two seeds of nine found a real fault. At
  release the receive buffer read its mark two cycles late and then read
  the backlog back to back, which filled the downlink ring port's FIFO, so
  one sample was dropped at the next double slot. The mark word is now read
  in the release cycle.

Top routing
-----------

The top's first routing attempts failed global routing with 13% of the die
over capacity and peaks of 1,180% in the bank band. The cause was not the
banks. The flow put 4,387 antenna diodes on the gates behind the
partitions' edge pins, and the legalizer then moved 2,050 cells by 116 um
on average and up to 1,127 um, which lengthened the wires by 55%. On the
same clock-tree database, global routing without those diodes left 766
tracks of overflow (0.3% of the die), all in the lane channels.

* One diode now stands beside each partition output that drives a top
  gate, on a free site, so the legalizer moves nothing. A partition input
  already has the partition's own diode at its port.
* Lane 0 gets the 25 um channel between ``u_link0`` and ``u_link1`` with no
  rows (120 tracks for 81 wires). Lane 3 is packed at the Metal3 pitch
  along the north margin, and its buffers are kept out of that margin,
  where they had sent the lane through twice (207 crossings on 99 tracks).

=======================================  ==========================  =====================
stage                                    setup WNS / TNS (ns)        hold WNS (ns)
=======================================  ==========================  =====================
placement (ideal clocks)                 +0.268                      -0.122
clock trees                              +0.58                       +0.10
global route                             -0.652 / -30.97             +0.099
detailed route, extracted, slow          -0.153 to -0.346            +0.313
detailed route, extracted, fast          +2.33                       +0.109
=======================================  ==========================  =====================

Detailed routing ends with 0 violations, 0 unrouted nets and 0 antenna
faults. Two runs with the same settings ended at -0.153 and -0.346 ns.

The setup miss is the downlink read, from the bank clock through the pair
select to ``u_dm_xbar.g_pair[*].sample``. The plan gave this path 0.18 ns.
The bank clock pins sit about 15 tree levels deep and arrive about 0.6 ns
after the capture registers, whose gated branch is shallower. Moving the
bank clocks two buffers up the built tree gave -0.274 ns and a 28 minute
detailed route, and a tighter skew bound of 0.20 ns gave -0.282 ns. Both were
reverted. The remedy left is to build the early bank branch inside the
clock-tree step. The miss is listed in ``signoff/pending``.

The top's sign-off run (every group but DRC, LVS, gate-level simulation
and mutants) ended ``SIGNOFF FAIL fde_top``: 19 groups passed, among them
the bench, equivalence, grid, IR drop, routing, constraints and
exceptions. Its failures, each now in ``signoff/pending``:

::

    fail setup/func/slow_1p08V_125C: -0.47863 ns, u_link0/ul_wr_data[23] to
         u_dm_xbar.u_bank1.u_macro/A_DIN[23]; 89 of 4518 endpoints miss
    fail output_setup/func/slow_1p08V_125C: -0.30597 ns, serdes_tx0_data[32]
    fail hold/shift/slow_1p08V_125C: -0.50814 ns, scan_in[18] to
         u_dm_xbar.g_uplink[0].return_q[0]/SCD
    fail capacitance/func/slow_1p08V_125C: 39 pins over; worst
         u_link0/serdes_tx_data[2] 491.2 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 45 pins over; worst 3.1 ns (at most 2.507)
    fail nets: net12594 on Metal4 at u_dm_xbar.u_bank1.u_macro/A_ADDR[2]
         (ratio 290.50, at most 200.00)
    fail slew/func/typ_1p20V_25C: 166.92 ps (at most 150), 19 clock pins
    fail drivers: scan_out[16] to scan_out[23]
    fail reset/core_rst_n: chain 16 ends on u_tx_timing.u_core_run_sync.meta

The flat checks on the two routed databases gave core_clk insertion 3.257
ns and skew 1.017 ns (limit 0.8), rx_clk insertion 1.29 to 1.52 ns with
0.238 ns of skew, tx_clk skew 0.373 ns across the partitions, and every one
of the 16 Gray buses within 1.227 ns and 0.180 ns of spread. Flat timing
misses setup by 0.346 ns in functional mode and hold by 0.673 ns in shift
mode.

Not checked
-----------

No whole sign-off run was made on the top. The top's utilization stays at
about 20% against 62%, because its own cells are 0.18 mm2 against the
plan's 0.42 mm2.
