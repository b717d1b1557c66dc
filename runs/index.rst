Runs
====

One row for each run that decided something. Slack is in ns at the slow
corner, hold at the same stage, and area is standard-cell area of the level
(partitions and macros excluded at the top). The record of each run is in
the file named in the first column.

==============================  ========  =============  ========  =======  ======  ========  ==========  ===========
run                             commit    stage reached  WNS       TNS      hold    overflow  DRC count   area
==============================  ========  =============  ========  =======  ======  ========  ==========  ===========
r01_first_synthesis             2289366   synthesis      .         .        .       .         .           2.10 mm2 flat
r02_first_layout, fde_link      d59ec69   detail route   +0.010    0        -0.032  0         0           0.43 mm2
r02_first_layout, fde_top       d59ec69   detail route   -0.235    -3.0     -0.113  0         0           0.11 mm2
r03_first_bench                 7713f19   bench          .         .        .       .         .           .
r04_ci_placement, fde_link      a2a97b5   detail route   -0.017    0        -0.045  0         0           0.61 mm2
r04_ci_placement, fde_top       a2a97b5   placement      +0.284    0        -0.146  .         .           0.21 mm2
r05_partition_routed            7281fb5   GDS, views     +0.940    0        +0.070  0         0           0.59 mm2
r06_first_signoff, fde_link     4a0e7e6   sign-off       +1.051    0        +0.068  0         0           0.65 mm2
r06_first_signoff, fde_top      16ddd12   sign-off       -0.479    -14.7    +0.109  0         0           0.18 mm2
r07_top_closed, fde_link        4ba6567   sign-off       +0.984    0        +0.070  0         0           0.65 mm2
r07_top_closed, fde_top         4ba6567   sign-off       +0.696    0        +0.056  0         0           0.21 mm2
r08_outline, arrangement Z      90c7e5d   global route   +0.071    0        .       5%        .           0.19 mm2
r08_release, fde_link           5afe674   release        +0.984    0        +0.070  0         0           0.65 mm2
r08_release, fde_top            5afe674   release        +0.708    0        +0.103  0         0           0.21 mm2
r09_release, fde_link-eco       415861d   release, ECO   +0.984    0        +0.070  0         0           0.65 mm2
r09_release, fde_top-eco        415861d   release, ECO   +0.708    0        +0.103  0         0           0.21 mm2
r10_release, fde_link-eco       e6b1d5f   release, ECO   +0.984    0        +0.070  0         0           0.65 mm2
r10_release, fde_top-eco        e6b1d5f   release, ECO   +0.708    0        +0.103  0         0           0.21 mm2
r11_outline, trial r11a         83df3ab   global route   +0.314    0        +0.100  3%        .           0.20 mm2
r11_outline, trial r11b link    83df3ab   global route   +1.073    0        +0.100  2%        .           0.64 mm2
r11_outline, trial r11c         83df3ab   detail route   +0.697    0        +0.096  0         0           0.21 mm2
r11_outline, trial r11d         83df3ab   placement      -6.589    -566     .       .         .           0.19 mm2
r11_outline, trial r11e         83df3ab   global route   +0.663    0        +0.101  3%        .           0.20 mm2
r11_outline, trial r11f         83df3ab   global route   +0.697    0        +0.100  6%        .           0.20 mm2
r11_outline, trial r11g         83df3ab   global route   +0.674    0        +0.101  3%        .           0.20 mm2
r11_outline, trial r11h         93c799e   global route   +0.587    0        +0.102  11%       .           0.20 mm2
r11_outline, trial r11i         fa9c6e2   detail route   +0.183    0        +0.100  0         0           0.21 mm2
r12_release, fde_link           36de3b5   release        +1.112    0        +0.096  0         0           0.65 mm2
r12_release, fde_top            36de3b5   release        +0.160    0        +0.101  0         0           0.24 mm2
r13_release, fde_link           48c55ee   release        +1.077    0        +0.091  0         0           0.67 mm2
r13_release, fde_top            48c55ee   release        +0.307    0        +0.036  0         0           0.23 mm2
r14_release, fde_top, 1st       5e297ba   global route   .         .        .       fails     .           .
r14_release, fde_link           7132be9   release        +1.230    0        +0.070  0         0           0.69 mm2
r14_release, fde_top            7132be9   release        +0.059    0        +0.073  0         0           0.23 mm2
r15_partition_area, fde_link    22e79c1   final, flow    +0.761    0        +0.101  0         0           0.69 mm2
r15_partition_area, fde_top     22e79c1   final, flow    +0.442    0        +0.099  0         0           0.23 mm2
r15_partition_area, trial r15a  22e79c1   power grid     .         .        .       .         .           .
r16_release, fde_top at 0.62    abdb506   detail route   -0.236    .        +0.109  .         81,711      0.24 mm2
r16_release, trial r16a         abdb506   detail route   .         .        .       .         71,103      .
r16_release, trial r16b         abdb506   detail route   +0.436    0        +0.062  0         0           0.24 mm2
r16_release, fde_link           93281ff   release        +0.931    0        +0.060  0         0           0.70 mm2
r16_release, fde_top            3a58fc6   release        +0.253    0        +0.107  0         0           0.24 mm2
r17_release, fde_top at 0.58    0376638   detail route   .         .        .       5%        107,081     .
r17_release, trial r17a         745026f   global route   +0.098    0        +0.107  5%        .           .
r17_release, trial r17b         745026f   global route   +0.142    0        +0.101  5%        .           .
r17_release, trial r17c         745026f   global route   -0.236    -0.841   +0.029  .         .           .
r17_release, trial r17d         745026f   global route   -2.327    .        -0.133  5%        .           .
r17_release, trial r17e         745026f   global route   -0.013    .        +0.103  4%        .           .
r17_release, trial r17f         745026f   global route   -0.224    .        -0.025  4%        .           .
r17_release, fde_link           5f918e7   release        +0.804    0        +0.062  0         0           0.69 mm2
r17_release, fde_top            5f918e7   release        +0.090    0        +0.112  0         0           0.24 mm2
r17_release, fde_top, 2nd run   5f918e7   release        +0.090    0        +0.112  0         0           0.24 mm2
r18_ci, fde_link                e76ac34   CI, route      +0.805    0        +0.046  0         0           .
r18_ci, fde_top                 e76ac34   CI, route      +0.042    0        +0.086  0         0           .
==============================  ========  =============  ========  =======  ======  ========  ==========  ===========

In r05 to r10 the figures are after detailed routing on extracted wires,
and those of r06 to r10 come from the sign-off runs. The overflow of r08's
arrangement Z is the share of the die that the global router found over
capacity, and its slack is the flow's after the clock tree. In r02 and for the partition in r04 the WNS, TNS and hold are the flow's
figures at global route, the
overflow and DRC count those of detailed routing. Placement slack is taken
with ideal clocks and before hold repair, so hold at that stage is not a
result. The r11 trials give the flow's slack after the clock tree's repair
(r11c after detailed routing on extracted wires, r11d at placement), and
their overflow is the share of the die that the global router found over
capacity. The first top layout of r14 failed global routing (GRT-0116) with the
label pins among the partition's older pins; the router does not report a
share for it here. The r15 rows give the flow's figures after the ECO of a
build of both levels (build3 of the record); trial r15a stopped at the
top's power grid. The r16 rows before the release give the flow's figures
after detailed routing, with the router's violations left in the DRC
column. The r17 trials give the flow's figures at global routing after its
repairs, with the share of the die that asked for more tracks than detailed
routing could fill as their overflow. The r18 rows give the flow's figures after detailed
routing in CI, hold at the fast corner.
