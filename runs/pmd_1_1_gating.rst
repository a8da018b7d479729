======================================
Clock gating of release 1.1: G1 and G2
======================================

The power report of release 1.0 (*Power of release 1.0 by window*) showed a tile that clocks all
3,947 flops in every cycle, 5.19 mW of its 9.80 mW in registers and 2.17 mW in the clock tree, and
13.16 mW while it deposits, above the 10 mW that the top charged it. The register groups of
*Orizaba-PMD specification* (*Gated groups*) were gated in the RTL: 74 gates in the tile and 45
at the top, besides the field bus's two. The bench's eleven runs, the tile bench and the
four-state reset run pass unchanged, and equivalence of the placed tile with its RTL holds with
the gates in.

G1: first gated layouts
=======================

The tile's flow derives its outline from the cell area at 58%, so the gated netlist, 89 um² of
hold selects smaller, came out at 57.024 x 114.48 um, and the top, derived from the tiles, at
263.088 x 339.12 um. Timing closed in the flow's report (tile +20.9 ps setup at SS, +7.9 ps hold
at FF; top +27.9 ps and +9.3 ps), and the tile's sign-off power in the deposit window was
9.30 mW against 13.16 mW in 1.0. The review of the change (rows 21 to 26 of *Orizaba-PMD design
review*) found that every port of the block had moved with the outline, up to 7.3 um on the field
bus, so that a 1.1 engine would not abut a neighbour built to 1.0's pin order. G1 was not
signed off.

G2: the outline of release 1.0 kept
===================================

The tile's settings now keep the 1.0 outline (57.888 x 116.64 um), which the gated netlist
fills to 55.6% at the floorplan and 57.1% placed, and the floorplan check fails on any other
outline. The top's die, pins and field bus pin order are then those of release 1.0.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pmd_tile`` 1.0
     - ``pmd_tile`` G2
     - ``pmd_top`` 1.0 (R6)
     - ``pmd_top`` G2
   * - cells, synthesis
     - 23,516
     - 23,301
     - 39,494
     - 36,357
   * - cells, placed
     - 25,623
     - 25,541
     - 55,340
     - 54,682
   * - utilization, routed
     - 60.4%
     - 58.9%
     - 83.8% with blocks
     - 83.4% with blocks
   * - setup at SS, func
     - +22.9 ps
     - +24.4 ps
     - +16.8 ps
     - +29.1 ps
   * - hold at FF
     - +9.4 ps
     - +9.3 ps
     - +10.3 ps
     - +8.8 ps
   * - clock skew at SS (sign-off)
     - 7.6 ps
     - 13 ps
     - 33.8 ps
     - 42.1 ps
   * - global-route overflow
     - none
     - none
     - 257 tracks
     - 402 tracks
   * - static drop, worst rail
     - 0.20%
     - 0.21%
     - 2.43% with 10 mW a tile
     - 2.43% with 10 mW a tile
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Power by window and group at TT, in mW (registers are the sequential group, clock is the tree
and the gates; the top's figures leave out its macros; the top's leakage column is the sign-off's leakage
group, almost all the SRAMs' and inside the macros' figure, as the instance power table of the
release run of 1.1 shows: its SRAMs leak 2.06 mW and the top's own cells 0.01 mW). The deposit figures are sign-off's, the others ``make power-windows``
on the same layouts:

.. list-table::
   :header-rows: 1

   * - level and window
     - total 1.0
     - total G2
     - clock 1.0 / G2
     - registers 1.0 / G2
     - combinational 1.0 / G2
     - leakage 1.0 / G2
   * - tile, deposit
     - 13.16
     - 9.51
     - 2.17 / 1.31
     - 5.63 / 2.87
     - 5.36 / 5.33
     - 0.01 / 0.01
   * - tile, whole run
     - 9.80
     - 5.55
     - 2.17 / 1.12
     - 5.19 / 2.00
     - 2.44 / 2.43
     - 0.01 / 0.01
   * - tile, quiet
     - 7.27
     - 2.29
     - 2.17 / 0.96
     - 5.08 / 1.32
     - 0.02 / 0.02
     - 0.02 / 0.02
   * - top without macros, deposit
     - 33.80
     - 27.69
     - 5.61 / 4.35
     - 12.03 / 7.94
     - 16.16 / 15.41
     - 2.08 / 2.08
   * - top without macros, whole run
     - 28.89
     - 22.98
     - 5.61 / 4.32
     - 11.72 / 7.46
     - 11.56 / 11.20
     - 2.08 / 2.07
   * - top without macros, quiet
     - 19.20
     - 12.34
     - 5.63 / 3.98
     - 11.09 / 5.77
     - 2.48 / 2.58
     - 2.08 / 2.08

The tile meets 10 mW in the deposit window (9.51 mW) and 7.0 mW over the whole run (5.55 mW),
and the top's own logic 24 mW over the whole run (22.98 mW).
Its deposit power rounds up to 10 mW, so the top's drop analysis charges each tile 10 mW, the
same load as in 1.0, which is now the tile's measured draw and not an estimate below it.

Clock tree with gates
---------------------

From ``make clock-figures`` on the G2 netlists and parasitics (mean arrival and spread of the
registers' clock pins, midway between early and late edges):

::

    level         corner registers  mean (ps)  earliest    latest      skew
    tile          SS        3947      227.1     219.6     233.6      14.0
    tile gated    SS        3136      227.3     220.8     233.6      12.8
    tile free     SS         811      226.1     219.6     232.0      12.4
    tile gates    SS          74      145.9      98.4     153.4      55.0
    tile          SS   gating setup, worst slack 273.8 ps at u_flush.u_second_gate.u_icg/ENA
    tile          FF   gating hold, worst slack 91.6 ps at u_window.g_lane[2].u_lane.g_group[0].u_window_gate.u_icg/ENA
    top own       SS        8448      463.7     448.6     492.4      43.8
    top own gated SS        4396      462.9     448.6     474.0      25.3
    top own free  SS        4052      464.5     450.5     492.4      41.9
    top own gates SS          47      341.4     248.8     372.0     123.2
    top own       SS   gating setup, worst slack 28.5 ps at u_readout.g_brick_sum[0].u_max_gate.u_icg/ENA
    top own       FF   gating hold, worst slack 117.1 ps at u_readout.g_brick_sum[7].u_max_gate.u_icg/ENA
    top SRAMs     SS          16      493.8     478.3     516.6      38.3

Every gate is one level deep, between the tree and its flops. The tile's insertion delay rose
from 191 to 227 ps at SS (124.5 ps at FF), which its timing views carry to the top. The worst
gating check is the top's brick-maximum gate, whose enable holds the 32-bit comparison, at
+28.5 ps. Sign-off timed every gate's enable at every corner in both modes within its slack
checks (tile +24.4 ps setup and +9.3 ps hold, top +29.1 ps and +8.8 ps).

The flush and record ports, in the project's flat timing (worst of the eight tiles):

.. list-table::
   :header-rows: 1

   * - path
     - 1.0 (R6)
     - G2
   * - into the tile's flush buffer (``flush_ready`` from the readout's state), setup at SS
     - +27.4 ps
     - +64.7 ps
   * - into the tile's queue entries (``rec_data``), hold at FF
     - +56.2 ps
     - +55.8 ps
   * - accumulator loop, each tile, setup at SS
     - +38.5 ps
     - +55.0 ps
   * - accumulator loop, each tile, hold at FF
     - +43.6 ps
     - +45.3 ps
   * - worst flat path, setup at SS / hold at FF
     - +13.5 / +9.2 ps
     - +17.3 / +9.4 ps

The loop's setup row first gave +45.3 ps, which is the loop's hold figure in the same flat run;
the flat timing reports give +55.0 ps for setup at SS.

What stays open
---------------

- The release run of 1.1 (a clean checkout, ``make signoff`` and ``make release``), the hand-off
  views and the integration notes were not yet made for G2 when this record was written; they
  were made since, in *Release run of 1.1*, which rebuilt G2's layouts to the same figures.
- Global routing of the top overflows by 402 tracks (257 in 1.0, 186 in G1 on the smaller die),
  now spread over M2 to M7 (M6 199, M4 61, M3 51). Detailed routing and the deck are clean, as in
  1.0. The cause was not looked into.
- The SRAM clock pins are clocked 478 to 517 ps at SS against the top's registers' 449 to
  492 ps, the latest 24 ps after the latest register (11.4 ps in 1.0).
- The top's clock skew at SS grew from 33.8 to 42.1 ps (free registers 41.9 ps, gated 25.3 ps).
- Eleven mutants of G2's draw survive (tile 26, 96, 100, 104; top 3, 4, 6, 97, 104, 105, 106).
  The bars are met at both levels (tile 29 of 30 and 17 of 20, 19 in 1.0; top 27 of 30 and
  16 of 20, 17 in 1.0). Each was worked through the RTL and, for top 3 and 106, the mutated
  netlist that the sign-off command wrote; none changes a port that the specification fixes, so
  no bench was added:

  .. list-table::
     :header-rows: 1

     * - mutant
       - why no bench sees it
     * - tile 104, top 97
       - a gate enable stuck at 1 only adds clock pulses to flops whose data input then holds
         their value
     * - tile 26, top 105
       - a lane's ``hold`` without its reset gates only ``product``, which reloads two cycles
         after the reset, four cycles before the first ``take`` can read it
     * - tile 100
       - the weight unit's ``hold`` reset to 1 delays its first load by one cycle, two cycles
         before a record can reach it
     * - tile 96
       - whenever ``issue_valid`` is set with the queue empty, ``token_valid[1]`` is set too, so
         ``tile_idle`` is low through ``window_idle`` anyway
     * - top 3, top 106
       - they change the addend's held value in sequencer cycles, which is overwritten or masked
         before a write reads it (bit 44 toggles twice between load and use)
     * - top 6
       - tile 7 leaves reset one edge early, while every unit that drives it is still in reset
     * - top 104
       - ``sequencer_add`` implies ``sequencer_active``, and the sequencer and the readout never
         overlap
     * - top 4
       - tile 1's flush tests corner p + 4 for corner p, which is never full while p is empty,
         so no beat is lost or reordered; a probe run on the mutated netlist gave 2 more
         ``STALLS`` and 2 more cycles a pass at one to three particles a cell (259 against 261
         at one) and none at four, and the specification fixes no stall count below four
         particles a cell

- The weight, product and lane pipeline stays ungated (0.54 mW a tile over the whole run).

Pictures and report lines
-------------------------

.. image:: images/pmd_top_g2.png
   :width: 330

.. image:: images/pmd_tile_g2.png
   :width: 110

The routed top and tile of G2. The sign-off verdict lines of both levels are in
``runs/excerpts/pmd_tile_signoff_g2.txt`` and ``runs/excerpts/pmd_top_signoff_g2.txt``, and the
power window runs of 1.0 in ``runs/excerpts/power_1_0_*.txt``.
