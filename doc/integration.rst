Integration notes
=================

The fronthaul delay engine (``fde_top``) is a hard block of the radio-unit
chip in IHP SG13G2. It terminates four CPRI links from the quad SerDes,
delays every antenna-carrier stream by a programmed amount and exchanges the
samples with the DFE, on a 125 MHz core clock. It holds four copies of the
link partition ``fde_link`` and eight delay-memory banks in an L-shaped
outline of 2,605.44 x 3,144.66 um (8.19 mm2), whose north-west notch of
987.36 x 1,512.96 um is left to the SerDes. Port behaviour is specified in Interface,
and the floorplan and clocking in Plan.

Clocks
------

==============  ======================  =========  ========================  ================================
clock           pin                     frequency  driven by                 limit inside the block
==============  ======================  =========  ========================  ================================
``core_clk``    south edge, Metal4      125 MHz    system PLL                insertion 5.1 ns, skew 0.8 ns
``rx_clkN``     notch, in lane N        61.44 MHz  SerDes lane N, recovered  insertion 2.7 ns, skew 0.5 ns
``tx_clk``      notch corner, Metal3    61.44 MHz  SerDes transmit PLL       skew 0.8 ns over the partitions
``scan_clk``    south edge, Metal4      25 MHz     tester, shift only        none
==============  ======================  =========  ========================  ================================

The limits count from the block's pin, and the chip's insertion up to the
pin comes on top of them. The ``core_clk`` skew spans the whole hierarchy,
banks included. The functional clocks are asynchronous to each other, and
every budget counts from the rising edge. The measured figures are in the
report "Clock insertion and skew" (``doc/reports/clocks.txt``, written by
``make report-clocks``).

``scan_clk`` reaches only the six clock muxes, which pass it to every
domain while ``test_mode`` is 1. Of the 24 scan chains, on the south edge,
``scan_in[4N+3:4N]`` serve partition N and ``scan_in[23:16]`` the top. The
tester shifts with ``test_mode``, ``scan_en`` and every reset at 1. In
functional use ``test_mode`` and ``scan_en`` must be tied to 0.

Resets
------

The resets are active low, on the south edge, asserted asynchronously and
released to their own clock by a synchronizer inside the block. Paths from
their pins are bounded at 6.0 ns and have no hold requirement. Every clock
must run while a reset is held, and the resets may be asserted together in
any order. What the ports show during and after a reset is given in
Interface, section "Resets".

=================  ==========  ==================================================================
reset              min length  clears
=================  ==========  ==================================================================
``core_rst_n``     49 ns       the whole core domain (registers, contexts, skid buffers, frame
                               timing) and the core halves of both link buffers of every link
``rx_rstN_n``      49 ns       lane N's receive domain and, by synchronous clear, the core half
                               of its rx buffer
``tx_rst_n``       49 ns       the transmit domain of all links and ``tx_timing`` and, by
                               synchronous clear, the core half of every tx buffer
=================  ==========  ==================================================================

Port budgets
------------

========================  ======  ============  =================  =================
ports                     edge    clock         input (min, max)   output (min, max)
========================  ======  ============  =================  =================
``serdes_rxN_data``       notch   ``rx_clkN``   1.0 ns, 7.3 ns     .
``serdes_txN_data``       notch   ``tx_clk``    .                  -0.8 ns, 6.5 ns
``dfe_*``                 east    ``core_clk``  0.0 ns, 4.2 ns     0.0 ns, 4.2 ns
``reg_*``                 south   ``core_clk``  0.0 ns, 2.8 ns     0.0 ns, 2.8 ns
``frame_pulse``           south   ``core_clk``  0.0 ns, 2.8 ns     .
all data ports, shift     .       ``scan_clk``  0.0 ns, 10.0 ns    0.0 ns, 10.0 ns
========================  ======  ============  =================  =================

An input figure is when the signal may change at the pin after the clock
edge. An output figure is the time the path outside the block may take,
capture setup included, and -0.8 ns is the SerDes' 0.8 ns hold. The SerDes
budgets count from ``rx_clkN`` or ``tx_clk`` at the block's pin. The others
count from the mean arrival of their clock in the block's layout, so the
chip's flops on the DFE and register ports should be clocked at the block's
mean ``core_clk`` insertion, or the budgets move by the difference.

The DFE pins stand on the east edge in two groups, each level with the
logic that serves its lane: lane 0 (links 0 and 1) with the valid and
ready pins, 76 pins centred 400 um above the die's south edge, and lane 1
(links 2 and 3), 70 pins centred at 1,530 um, both on Metal3 at a 0.84 um
pitch. The pin-order report gives every pin's centre. Every
input is timed as driven by ``sg13g2_buf_4`` and every output into 10 fF,
in both modes. The chip must drive and load the pins no worse than that,
with repeaters where its wires are long.

SerDes edge
-----------

The two notch edges carry all 325 SerDes pins, in lane order from the west
end of the notch's south edge to the north end of its east edge.

=========  ===========  ===================================  ======  ===================================================
order      pins         edge                                 layer   order within the lane
=========  ===========  ===================================  ======  ===================================================
1-81       lane 0       notch south, west end                Metal4  ``rx_clk0``, rx bits 0 to 39, tx bits 0 to 39
82-162     lane 1       notch south, over ``u_link1``        Metal4  as lane 0
163        ``tx_clk``   notch east, at the inner corner      Metal3  .
164-244    lane 2       notch east, over ``u_link2``         Metal3  mirrored: tx bits 39 to 0, rx bits 39 to 0, ``rx_clk2``
245-325    lane 3       notch east, north end                Metal3  mirrored, as lane 2
=========  ===========  ===================================  ======  ===================================================

The floorplan stage places each lane pin opposite its partition's pin, so
lanes 2 and 3 come mirrored from their partitions' orientation MYR90 (FE in
DEF). Lanes 0 and 3 are packed at the ends of the notch edges and routed
through the top to the far partition of their leg. ``make report-pins``
reads the final database with ``checks/pin_order.tcl``, checks that every
lane pin is on the notch and that the lanes come once each and in order, and
writes the report "SerDes-edge pins of fde_top in lane order"
(``doc/reports/pin_order.txt``) with every pin's edge, layer and centre. The
notch holds no part of the block, so the SerDes may overlap its rectangle.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The top layer of its grid is
TopMetal2, in horizontal straps 5 um wide at a 60 um pitch, with ``VDD``
and ``VSS`` alternating every 30 um. Each strap runs out to the die edge,
where its last 10 um is a supply pin. The pins are on the outer west and
east edges, never in the notch, so the straps of the north-east leg are fed
from the east edge only. The chip's grid must feed every supply pin.

Static IR drop is shared out between the levels because their drops add.
The top may drop 1.0% and each partition 2.0%, 3% per rail in all, measured
from the supply pins. The chip's drop up to the pins belongs to the chip's
budget. The measured drop and the workload power are in the report
"Workload power and static IR drop" (``doc/reports/power.txt``).

Hand-off views
--------------

``make handoff`` writes the views of each level, named after it, into
``build/handoff/fde_top`` and ``build/handoff/fde_link``. It then writes
``build/handoff/manifest.txt`` (commit, tree state, size and SHA-256 of each
file), but only when every view is present and not empty and the checks
below have passed.

=========================  ====================================================================
file                       contents
=========================  ====================================================================
``.odb``                   final database
``.gds``                   layout with the cells and SRAMs as drawn, the top's merged with the
                           partition's
``.lef``                   abstract, sized to the bounding box. The top's blocks the L only, so
                           the notch stays open to the chip.
``_CORNER.lib``            timing model at ``slow`` (1.08 V, 125 C), ``typ`` (1.20 V, 25 C)
                           and ``fast`` (1.32 V, -40 C), each written in a session of its own
``.v``, ``_pg.v``          final netlist, without and with supply connections
``_CORNER.spef``           parasitics at the RC corner of each timing corner
``.MODE.CORNER.sdc``       constraints of mode ``func`` or ``shift`` at one corner, in plain
                           SDC
=========================  ====================================================================

The timing models are written from the functional constraints. The top's
model of a corner reads the partition's model of that corner, the same one
that the top's layout and sign-off read. The pin order, Gray-bus and rx latency
reports are in ``doc/reports``, and ``make reports`` writes them again.

Parasitics
~~~~~~~~~~

Each level is extracted once from its final DEF with the kit's rules
(``IHP_rcx_patterns.rules``), which hold a single nominal model. Sign-off
times the slow corner at maximum RC and the fast corner at minimum RC, and
the files are scaled to match:

============  =========  ==============================================
file          RC corner  capacitance, ground and coupling
============  =========  ==============================================
``_typ``      nominal    as extracted
``_slow``     maximum    nominal times 1.12
``_fast``     minimum    nominal times 0.88
============  =========  ==============================================

Resistance is nominal in all three. The extractor scales the values before
it writes them (``adjust_rc``), so every file keeps units of 1 pF and 1 ohm.
A comment line below ``*DESIGN`` names the RC corner of each file.
``make handoff-spef-check`` requires that every net of 1 fF or more carries
its nominal total capacitance times exactly 1.12 or 0.88, to the six digits
of the file, and that the header names the corner.

Constraints
~~~~~~~~~~~

The committed constraint files source a helper of the sign-off installation,
which sets the DFE, register-port, core-side and shift budgets against the
mean clock arrival of the loaded layout. A chip's timer has no such helper,
so the hand-off carries the constraints as they were timed, in plain SDC.
For each mode and corner the committed file is read in OpenROAD as sign-off
reads it, on the final DEF with that corner's Liberty and SPEF and every
clock propagated, and written back by ``write_sdc``. Each file holds:

* the clocks with their uncertainty, as propagated clocks;
* case analysis, derates, and the driving cell and load of every port;
* every port delay, one line per port;
* the bounds and false paths of the crossings and resets.

A budget that counts from the mean clock arrival names the clock pin of one
register with ``-reference_pin``, the register whose arrival lies nearest
the mean at that corner, and the chip's timer adds that pin's propagated
arrival. That register differs between corners, so each corner has a file
of its own. The SerDes budgets count from the clock pins, as before. The
files source nothing, read no variable and call no procedure, and the pin
names are those of the hand-off netlist. The comments and written reasons
stay in the committed files.

``make handoff-sdc-check`` reads each file alone in a fresh OpenSTA session
with the hand-off netlist and the SPEF of its corner. It requires the worst
setup and hold slack of the committed constraints within 1 ps, and fails on
a ``source``, a file path, a Tcl variable or a command other than an object
query. ``make handoff-check-bad`` must see the checks fail on three bad
inputs: the partition's slow functional file with one late input delay
raised by 8 ns, the committed file itself, and the nominal SPEF given as the
maximum one.

Known limits
------------

Release 2.4 is laid out from RTL that carries the fixes of release 1.1
and the mends of 2.1 to 2.4 (Plan, section "RTL freeze"), in the 8.19 mm2
outline of the fourth outline attempt (Plan, section "Floorplan"). The
README's table carries the figures of the release runs, and
``signoff/pending`` lists the first two items below.

* The top's own cells fill 40.5% of its rows at placement, against the
  62% target (Plan, section "Utilization and area"). Rows near 62% overflow
  global routing at the bank field's north edge in every arrangement that
  was tried.
* The L is 6.699 mm2, within the 7 mm2 allotment, and above the 6.525 mm2
  that the 62% outline of its own macros and channels would take.
* The partition's cells fill 64.9% of its rows at placement, inside the
  band of 57 to 65% with little to spare. Its box stays 1.174 mm2, and its
  rows reach the die's edge on the west, south and east sides.
* The partition's shift-mode hold repairs take ``tx_clk`` and ``rx_clk``
  0.45 and 0.35 ns late against ``core_clk``, the gaps that the top's scan
  tree gave in the builds of r14 and r15 (Plan, section "Clock
  structure"). A top with a later transmit branch than that can miss shift
  hold inside a partition in flat timing, where each level alone passes.
* After ``core_rst_n`` alone, a frame pulse more than a word off
  transmit timing places transmit timing on the new core count from the
  word count of its answer, with a word of crossing jitter, so a hop can
  take a delay one basic frame away from the one it had before the reset.
  A pulse on transmit timing keeps the delay (Interface, section "Hop
  forwarding").
* For 64 core cycles after a frame pulse that can align either count,
  hop-fed contexts whose count is not complete take no hop sample, so a
  hop enabled then starts one or more containers later, with the same
  delay.
* Against 2.0 the partition has two hop mark pins each way
  (``dl_rd_hop_mark[1:0]``, ``hop_in_mark[1:0]``, from 2.1) and three hop
  frame label pins each way (``dl_rd_hop_frame[2:0]``,
  ``hop_in_frame[2:0]``, from 2.2), all joined inside the top. From 2.3 it
  also takes the core count's align strobe and the transmit offset
  (``hf_align``, ``tx_offset[7:0]``), and from 2.4 the hop hold
  (``hop_hold``), from the top's frame timing. The label, offset and hold
  pins stand at the north end of the partition's core-side pins, above the
  scan pins.
* The bounding box is 8.193 mm2, within the specification's 8.2 mm2, and
  the notch 18.2% of it.
* Against release 1.0, a link whose comma lies at bit offset 0 takes one
  ``rx_clk`` more from the pins to the aligned word, as every other bit
  offset already did. From 2.4 the receive buffer reads its write pointer
  one core cycle later, so that a receive reset stops the read first: the
  bench's rx latency reads 185.37 ns against the 201.38 ns limit, and no
  spare cycle is left.
* The SPEF corners are the nominal extraction scaled, because the kit gives
  no corner rules. They are the corners that sign-off times.
* The Liberty models cover the functional mode only, with wire parasitics
  estimated from placement rather than extracted.
* The SRAMs' fast view is characterized at -55 C and the cells' at -40 C,
  and the fast models take each as the kit ships it.
* Scan capture (``test_mode`` at 1, ``scan_en`` at 0) runs on ``scan_clk``
  but has no constraints of its own. Only the shift mode is timed.
