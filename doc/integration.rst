Integration notes
=================

The delay engine (``fde_top``) is a hard block of the radio-unit chip in IHP
SG13G2. It sits in an L-shaped outline whose north-west notch holds the
quad SerDes, and it joins the four SerDes lanes to the DFE on the east edge
and to the register bus on the south edge. Port behaviour is specified in
Interface and the floorplan and clocking in Plan. These notes collect what
the chip needs to place, connect and time it.

Hand-off views
--------------

The Makefile builds every view from a checkout of the block.

====================  ============================================================
view                  contents
====================  ============================================================
GDS                   the merged layout, partitions and SRAM macros included
LEF                   the bounding rectangle, pins, and obstructions over the L
                      only
Liberty               one model per corner: ``slow_1p08V_125C``, ``typ_1p20V_25C``,
                      ``fast_1p32V_m40C``
netlist               the final Verilog netlist of the top and the partition,
                      scan included
SPEF                  extracted parasitics per corner
SDC                   one file per mode, ``func`` and ``shift``
pin order             the SerDes-edge pin order, pin by pin
reports               the Gray-bus bounds and the rx latency, from flat timing
====================  ============================================================

The SRAMs' fast view is characterized at -55 C, beside the cells' -40 C,
and the block's fast model is built from the two as the kit ships them.

SerDes edge
-----------

The notch edges face the SerDes and carry all 325 SerDes pins. Going round
the notch from the west end of its south edge to the north end of its east
edge, the order is lane 0, lane 1, ``tx_clk`` at the inner corner, lane 2,
lane 3. Each lane has its 40 receive bits, ``rx_clkN`` and its 40 transmit
bits together. Lanes 0 and 1 keep the partition's own pin order. Lanes 2
and 3 come in the mirrored order, because their partitions are placed in
orientation MYR90 (FE in DEF). The pin-order view gives every pin with its edge and
offset, and it is written from the same run as the LEF.

The notch contains no rows, cells, wires or grid of the block. The LEF's
size is the bounding rectangle, but its obstructions cover the L only, so
the chip must let the SerDes overlap the block's rectangle in the notch.

Clocks and resets
-----------------

=============  =========  ============  ==========================================
pin            frequency  edge          note
=============  =========  ============  ==========================================
``core_clk``   125 MHz    south         up to 5.1 ns of insertion inside the block
``rx_clkN``    61.44 MHz  notch         recovered clock of lane N, beside its lane
``tx_clk``     61.44 MHz  notch corner  one pin for all four lanes
``scan_clk``   25 MHz     south         shift mode only
=============  =========  ============  ==========================================

The functional clocks are asynchronous to each other, and every one of
them must run while any reset is held. The chip should balance its
``core_clk`` tree to the block's port registers, because the DFE and
register budgets below count from there.

The resets ``core_rst_n``, ``rx_rst0_n`` to ``rx_rst3_n`` and ``tx_rst_n`` are
active low and asynchronous, on the south edge. Each must be held for at
least 49 ns, and they may be asserted together in any order. Their effect
on the ports is given in Interface, section "Resets".

Port budgets
------------

The SerDes budgets count from the clock at the block's pin. The DFE and
register budgets count from the mean arrival of ``core_clk`` at the block's
port registers. Input figures give when the signal may change at the pin
after the clock edge, and output figures give how long the path outside the
block may take, capture setup included.

========================  ======  ===========  =================  =================
ports                     edge    clock        input (min, max)   output (min, max)
========================  ======  ===========  =================  =================
``serdes_rxN_data``       notch   ``rx_clkN``  1.0 ns, 7.3 ns     .
``serdes_txN_data``       notch   ``tx_clk``   .                  -0.8 ns, 6.5 ns
``dfe_*``                 east    core_clk     0.0 ns, 4.2 ns     0.0 ns, 4.2 ns
``reg_*``                 south   core_clk     0.0 ns, 2.8 ns     0.0 ns, 2.8 ns
``frame_pulse``           south   core_clk     0.0 ns, 2.8 ns     .
========================  ======  ===========  =================  =================

The -0.8 ns is the SerDes' 0.8 ns hold. Every input is timed as driven by
``sg13g2_buf_4`` and every output with a 10 fF load, so the chip must drive
and load the pins no worse than that, with repeaters where its wires are
long.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on a TopMetal1 and TopMetal2
grid. The chip's grid feeds the TopMetal2 straps at their ends on the
outer edges of the L, never in the notch. The block's static IR drop limit
is 3% per rail, of which the top takes 1.0% and each partition 2.0%, as
measured from those strap ends. The chip's own drop up to the strap ends
comes on top of it and belongs to the chip's budget.

Scan
----

Every flop of the block is on one of 24 scan chains, with ``scan_in[23:0]``
and ``scan_out[23:0]`` on the south edge. Chains follow clock domains.
``scan_in[4N+3:4N]`` feed the four chains of partition N (receive,
transmit and two core chains) and ``scan_in[23:16]`` the top's eight.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and clocks
``scan_clk`` at 25 MHz. The block then runs every domain on ``scan_clk``,
opens its clock gates and lets every internal reset follow its pin. In
functional use ``test_mode`` and ``scan_en`` are tied to 0.

Open items
----------

The block is not signed off yet, and the README carries its current status
and measured figures. Until then the following are open.

* The outline (2.86 x 3.06 mm with a 1.20 x 1.48 mm notch, 6.98 mm2) is a
  first cut and may change after the first synthesis, within the 7 mm2
  allotment.
* The number of contexts per link is fixed at the first synthesis, so the
  cell count and power are not known yet.
* The within-lane pin order, chain lengths and every timing figure come
  from the first routed block.
* Only the shift mode is timed among the test modes. Capture with
  ``test_mode`` at 1 and ``scan_en`` at 0 runs on ``scan_clk`` but has no
  constraints of its own.
