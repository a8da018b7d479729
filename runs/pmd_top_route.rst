===============================
First routed layouts of the top
===============================

The top flow was taken past global placement to GDS three times: resizing
and detailed placement, the clock tree, setup and hold repair at WC and BC,
global and detailed routing on M2 to M7 under the M8 and M9 mesh, fill cells,
the final report and the GDS merged with the routed tile's. R1 and R2 rest on
the placed database of P8 (netlist of 39,859 cells, see *Placement of the
top*), made before the 32-bit ghost partner path, the split brick sum and the
reset synchronizer per unit reached the RTL. R3 was synthesized afresh from
the current RTL (36,608 cells, 7,973 registers, an estimate met by 2 ps) and
placed again with the layout changes below. Every figure through a tile or an
SRAM rests on its timing model or on a typical view derated by 10%, and is an
estimate.

Clock tree
==========

The SRAM clock pins are taken off ``clk`` before the tree is built, and each is
joined afterwards to the nearest leaf net that ``clk`` reaches through buffers
alone, 3.5 to 36.6 um away. Without that the tree builder gives the SRAMs a
macro tree of their own. The tiles stay sinks of the tree, with the insertion
of their slow and fast views, so their clock pins are driven early by about
that amount::

    [INFO CTS-0901]  Latency 233.6 - 437.9 ps, skew 204.3 ps, largest slew at a register 37.9 ps
     202.99         network latency u_tile7/clk
             489.31 network latency u_brick5.u_macro/clk

The 204 ps of skew in the tree builder's report is the tiles' insertion. The
tree is bounded at 30 ps of skew, so that the port registers stay near the
mean arrival that the port budgets count from. Clock wires are estimated as
M5 wires. R3 gives the same picture, with the SRAM pins 2.4 to 31.0 um from
their leaves::

    [INFO CTS-0901]  Latency 224.5 - 431.4 ps, skew 207.0 ps, largest slew at a register 44.9 ps

Repair against crosstalk
========================

In the first route (R1) the router's repair also buffered nets against
crosstalk, which no limit asks for. At global routing it found 12,362 nets
"into or over blocks that need sharper edges" and added 13,769 buffers, which
raised the overflow against the adjusted capacity from 847 to 4,344 tracks.
That part of repair is off from R2 on (``tools/``, when resizing starts). The
cells fell from 74,836 to 55,453 and the final overflow from 2,210 to 1,037
tracks.

Stacked previous banks
======================

R1 and R2 left four M4 spacing markers, one where each pair of previous banks
abuts::

    Violations left: 4 Metal Spacing on M4.
      1 at ( 8.34 171.60 ) - ( 8.36 171.65 ): pins or wires hemmed in by obstructions or supply wires

The upper bank's VSS stripe runs along its lower edge, with its ``rd_out[0]``
pin 0.048 um above, while the lower bank's VDD stripe ends 0.048 um below its
upper edge, against 0.072 um of M4 spacing for wide metal. From R3
on the banks of a stack stand one row grid step (2.16 um, ``TOP_STACK_GAP``)
apart, under a soft placement blockage, and the north channel is counted
from the bricks, so the die keeps its height. Detailed routing of R3 ends
with no marker::

    [INFO DRT-0199]   Number of violations = 0.

A stack is now 2.16 um taller than a brick, which leaves a strip of that
height above the bricks between the previous-bank columns. ``make
channels-top`` counts the strip as a channel between those columns and
fails::

    110.764    x    2.160  u_prev0.u_macro | u_prev1.u_macro over
    channels: FAIL widest 110.764 um, limit 12.000 um, 2 over

Every other channel stays within 11.664 um. The strip opens onto the north
channel, which measures 11.04 um from the bricks. Flipping the upper bank
north to south would meet the rule without a gap, but the specification
places the SRAMs R0 or MY only.

Shift mode and scan_en
======================

The shift-mode miss of R2 (78 endpoints, -5.40 ns at SS) came from the
constraints rather than from the wire. ``scan_en`` is timed from ``clk``, so
its paths into the APB chain cross to ``pclk`` and fell under the 941 ps bound
of the command and status crossings::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_apb_regs.state[1]$_SDFFE_PP0P_
                              0.9410    0.9410   max_delay
                                       -5.4014   slack (VIOLATED)

The shift constraints now bound ``scan_en`` into ``pclk`` by one shift
period (10 ns), which includes the tester's 4 ns as for a ``clk`` register. A
bound of 6 ns counted those 4 ns twice and missed by 169.5 ps. ``scan_en`` also gets
a buffer tree by place after the chains are stitched (leaves of 24 loads,
branches and trunks), because repair had left it a chain of 25 small
buffers::

    [INFO FLW-0945] scan_en: 7937 loads, 397 leaves, 38 branches, 7 trunks

Repair in the later stages joins parts of the tree in series again, and the
deepest load is reached through 18 buffers in 1.7 ns at SS. Shift mode meets
with the tree as it stands (see *Sign-off*).

Sequencer flag and reset synchronizers
=======================================

On the current netlist the placement missed by 220 ps from
``u_grid_sequencer.sequencer_active`` to ``u_tile5/flush_ready``. The flag's
inverted copy reaches 144 loads in all eight merges, and through each merge
the tile's ``flush_ready``. The placer had put the flop by the sequencer,
130 um east of merge5, and repair had buffered the net as a chain of twelve
buffers. The flop and its inverter are now moved to the centre of the loads
before repair, and the net gets a two-level tree::

    [INFO FLW-0947] sequencer_active: 144 loads, 16 leaves, 6 branches, flop at 132 199 um

Each of the 23 reset synchronizers (``u_*reset_sync``,
``g_*_reset[*].u_reset_sync`` and the two status synchronizers) is moved to the
centre of its second stage's loads before repair. The placer had drawn
``u_feeder_reset_sync`` 200 um from the feeder, toward the reset port. The
placed design missed by 52.5 ps at ideal clocks (5 endpoints), and the tree
stage's repair closed it.

Supply grid
===========

With M7 to M9 at the 12 um mesh pitch and 1.6 um straps on M8 and M9, VDD
dropped 28.8 mV (4.11%) in R2, worst at the east edge of the band
(``u_prev7``) and at the corner tiles. The bumps are unchanged (each rail on a
50 um pitch, 16 um pads, ``make bumps-top``), and the grid was strengthened
above M6:

.. list-table::
   :header-rows: 1

   * - layer
     - R2
     - R3
   * - M6
     - 0.288 um, 12 um pitch
     - unchanged
   * - M7
     - 0.544 um, 12 um pitch
     - 0.544 um, 6 um pitch
   * - M8
     - 1.6 um, 12 um pitch
     - 2.0 um (the layer's largest), 6 um pitch
   * - M9
     - 1.6 um, 12 um pitch
     - 2.0 um, 6 um pitch
   * - V7 arrays
     - default cut pitch
     - 0.08 um cut pitch

M8 and M9 carry no signals, so two thirds of each layer is supply. The denser
M7 halves the M6 runs between M7 and the bank grid's M5 straps over the band,
whose SRAMs the specification puts at 56 mW, and costs M7 12% of its routing resource. The tile
loads are the eight 10 mW of ``[power]``, and the drop analysis ran on both
rails::

    Net              : VDD
    Worstcase IR drop: 1.69e-02 V
    Percentage drop  : 2.42 %
    Net              : VSS
    Worstcase IR drop: 1.70e-02 V
    Percentage drop  : 2.43 %

Both are within the top's 2.5%, by 0.5 to 0.6 mV, worst at ``u_tile7`` (VDD) and
``u_tile0`` (VSS).

Global route
============

The narrower ghost path cut the wires across the band centre from 2,304 to
1,536. Global routing of R3 ends with 441 tracks over the adjusted capacity,
against 1,037 in R2::

    [INFO GRT-9010] 493 gcell edges exceed the adjusted capacity by 502 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (139.1, 124.3) (141.4, 126.5) um: 111% of what detailed routing can fill; 0.1% of the die is above 100%.
    [INFO GRT-9010] 434 gcell edges exceed the adjusted capacity by 441 tracks; all have free tracks.

The overflow is horizontal (M6 348, M4 102, M2 43 tracks at the first round).
Of the 441 tracks, 279 lie in the 40 um square from (120, 120) to
(160, 160) um, the south half of the band centre and the south channel below
it. In the congestion map of an earlier placement of the same netlist, 822 of the
2,000 nets most often on overflowed edges are brick ``rd_out`` wires and 237
are readout nets, and the readout's gather cells stand at about (162, 127) um,
so every
brick's read data runs along the band's south edge to the centre, on M6 over
the SRAMs and on M2 and M4 in the channel. No fence or layer setting was
tried on R3. Detailed routing ran on the overflow and ended clean.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - R2
     - R3
   * - netlist
     - 39,859 cells (P8)
     - 36,608 cells
   * - cells (no fill or taps)
     - 55,453
     - 52,830
   * - cell area (um²)
     - 6,931.6
     - 7,101.9
   * - die (um)
     - 266.5 x 343.4
     - 266.5 x 343.4
   * - utilization of the core, blocks included (%)
     - 83.0
     - 83.2
   * - utilization of the core less the blocks (%)
     - 31.0
     - 31.8
   * - setup WNS at SS (ps)
     - -26.9
     - +22.1
   * - setup TNS at SS (ps)
     - -26.9
     - 0
   * - hold WNS at SS, FF (ps)
     - +23.6, +9.2
     - +22.6, +8.2
   * - setup WNS at FF (ps)
     - +198.2
     - +210.7
   * - global route overflow at the end (tracks)
     - 1,037
     - 441
   * - router markers
     - 4
     - 0
   * - clock mean arrival at SS, FF (ps)
     - 410.5, 229.5
     - 427.2, 238.1
   * - static drop of VDD, VSS (%)
     - 4.11, no result
     - 2.42, 2.43

Timing in the table is from the final report with the extracted parasitics
read for each corner. The stages of R3 took 4 s (resizing), 4 s (detailed
placement), 17 s (clock tree and repair), 21 s (global route and repair),
13 s (detailed route), 8 s (final report) and 11 s (GDS merge) on six
threads.

Sign-off
========

The whole sign-off of R3 (``build/p_top/signoff``, 37 minutes on six cores)
ran every check. Lock, size, placement, design, grid, parasitics,
electrical, corners, lvs, bench, coverage, power, sdc, macros, mutants, drc
(189 of 945 windows) and goals passed. Routing, ir, gatesim and crossings
failed only on pending rows under which nothing fails now. These failed or
stayed open::

    ERROR rtl, equiv   [[inserted]] ports: u_tile*/scan_in* matches no port of the final netlist
    OPEN  structure    14 unread inputs not listed under [[allow]]: part_data0[105] and 13 more
    FAIL  clocks       port_skew/func/SS/clk: 0.050945 ns (at most 0.04705), u_readout.rd_data[91]; 4 of 1129 port registers over
                       slew/func/TT: 96.978 ps (at most 60), u_merge3.addend[126]$_DFFE_PP_/CLK; 83 of 7973 pins over
    OPEN  levels       pmd_tile: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for pmd_top

That run still had the first form of the shift constraints, whose two false
paths matched no path and left ``scan_en`` into ``pclk`` unbounded
(exceptions and constrained failed). With the bound of one shift period,
``--only slack,constrained,exceptions`` (``build/p_top/signoff_shift2``)
passed all three, shift setup +177.2 ps at SS, +376.1 at TT and +486.4 at FF.

.. list-table::
   :header-rows: 1

   * - figure (R3)
     - func
     - shift
   * - setup WNS at SS, TT, FF (ps)
     - +26.3, +143.3, +212.0
     - +177.2, +376.1, +486.4
   * - setup TNS (ps)
     - 0
     - 0
   * - hold WNS at SS, TT, FF (ps)
     - +20.4, +12.9, +7.3
     - +20.4, +12.9, +7.3
   * - clock arrival of clk at SS (ps)
     - 431.6
     - 431.6
   * - clock skew, port skew at SS (ps)
     - 68.6, 50.9
     - 68.6, 52.2

Power at TT on the workload is 213.7 mW, 186.1 mW of it in the tiles and
SRAMs, 5.2 mW in the clock and 2.1 mW of leakage.

Open and unchecked
==================

The clock slew at TT and the port skew at SS fail (see *Sign-off*). The
SRAM clock pins joined to a leaf after the tree are the likely cause of the
slew, since the worst pin's leaf also drives u_brick7 and u_prev3; a buffer
of its own for each SRAM clock pin has not been tried. Global routing still
overflows by 441 tracks at the band centre. The channel check fails on the
strip above the bricks. The scan_en tree is joined in series by repair. The
SRAMs have no layout in the kit and stay empty cells in the merged GDS.
Flat timing across the tiles, the top's scan shift simulation and the
equivalence of the routed netlist have not run on R3.
