=====================================
Revision B of the 1.2 GHz grade
=====================================

Revision B lays out the grade again as tile T3 and top R9, in place of T2 and R8, with spare cells
at both levels (*Orizaba-PMD specification*, Revision B of the 1.2 GHz grade). The runs below were
made on 24 and 25 December 2026 in working builds, each from the same synthesized netlists as
release 1.3 unless a row says otherwise. T3 and R9 are built by the committed settings with
``make route-tile-1200 views-tile-1200 eco-top-1200``.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - what
   * - T2r
     - tile
     - T2's settings again, to the clock stage and routed: the reference of every power attempt
   * - P1 to P6
     - tile
     - attempts at the deposit-window power, each routed and judged by sign-off's slack and power
       checks
   * - T3
     - tile
     - spares, SLVT from placement, failing paths to SLVT after the tree: the tile of revision B
   * - N1 to N19
     - top
     - attempts at the first global route's overflow, to the first global route
   * - R9
     - top
     - spares, the grade's constraints in every stage, the feeder's issue stage fenced, one M6
       strap in four over the bricks, on T3's views, with the timing ECO: the top of revision B

Tile power
==========

The record of release 1.3 named the selects' fan-out as the cause of the tile's deposit-window
miss. The paths say otherwise. Placed, T2 misses by -54.2 ps on the weight multiply
(``u_weight.weight[22]``), then the lane and charge-velocity products, while the selects into the
window keep +26 to +31 ps. After the tree and before its repair, 140 endpoints fail at up to
-77.1 ps, all on the three multiplies, and the selects meet at +1.6 ps. About 23 ps of the loss
from placement to the tree is the 5% clock derate on 258 ps of insertion. T2's clock stage closed
the multiplies with 1,401 setup buffers (826 removed) and 550 rebuilt cones, and its placement had
already added about 1,250 buffers.

T2's routed 11.69 mW by part (sign-off's power check, by instance):

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - logic other than the parts below
     -
     - 4.91
   * - registers
     -
     - 3.22
   * - repair buffers
     - 1,769
     - 1.48
   * - clock tree
     - 241
     - 1.40
   * - rebuilt cones
     - 841
     - 0.31
   * - port buffers
     -
     - 0.20
   * - hold buffers
     - 1,079
     - 0.08

A placed layout has no routed nets for sign-off's power check, so every attempt was routed
(about a minute) and judged by ``signoff run signoff/pmd_tile_1200.toml --only slack,power``, with
the clock stage's repair counted beside it. Without spares:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - after the tree
     - clock stage repair: buffers in / out, cones
     - SLVT
     - deposit power (mW)
     - setup / hold (ps)
   * - T2r
     - none
     - -77.1 ps, 140 ends
     - 1,401 / 826, 550
     - 0%
     - 11.69
     - +16.7 / +8.4
   * - P1
     - SLVT in every stage
     - -13.8 ps, 6 ends
     - 203 / 308, 0
     - 11.8%
     - 11.57
     - +21.3 / +9.4
   * - P2
     - SLVT for the clock stage's repair only
     - -77.1 ps
     - 2 / 0, 0 (6,606 cells changed flavour)
     - 12.1%
     - 11.39
     - +23.8 / +8.2
   * - P3
     - P2 with power recovery above 10 ps
     - -77.1 ps
     - 2 / 0
     - 9.8%
     - 11.37
     - +19.1 / +8.6
   * - P4
     - failing paths' cells to SLVT at their size, then hold repair only
     - -77.1 ps
     - 0 / 0, 0 (1,698 swaps)
     - 10.7%
     - 11.34
     - +22.9 / +7.9
   * - P5
     - SLVT in synthesis
     - -21.3 ps, 35 ends
     - 243 / 234, 167
     - 22.7%
     - 11.66
     - +22.6 / +8.7
   * - P6
     - synthesis aimed at 92% of the period
     - -11.7 ps
     - 455 / 95
     - 0%
     - not routed: 62.2% placed, over 61%
     -

An SLVT cell draws about 18% more than its LVT twin of the same size, so swapping only the cells of
failing paths (P4) beats letting the repair resize everything (P2), and SLVT in synthesis saves
2,200 cells but no power. P1 lost 0.14 mW to a different clock tree (323 buffers against 241).
Replicated select drivers and early-clocked selects were not tried, because the selects meet after
the tree and the failing chain has no slack to lend.

With the spares, T2's placement reaches 61.1% of the core, over the floorplan's 61%. P4's clock
stage on that placement gave 11.31 mW at +27.0 / +9.7 ps, but the placement is over the bound.
With SLVT from placement on, the placement's repair swaps instead of buffering and the tile places
at 60.5%, so T3 takes both:

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - placed utilization, spares counted
     - 60.8% (no spares)
     - 60.5%
   * - placed setup at SS
     - -54.2 ps
     - -20.3 ps
   * - cells swapped to SLVT after the tree
     -
     - 323
   * - cells, routed
     - 29,075
     - 28,136 (72 spares)
   * - RVT / LVT / SLVT
     - 53.8 / 46.2 / 0%
     - 64.0 / 28.4 / 7.6%
   * - deposit-window power
     - 11.69 mW
     - 11.44 mW (still over 11.0 mW)
   * - setup at SS, hold at FF (sign-off)
     - +16.7 / +8.4 ps
     - +18.0 / +9.8 ps
   * - skew at SS, sign-off
     - 15.9 ps
     - 19.3 ps
   * - first global route
     - 0
     - 0

What is left of the tile's power is the placement's buffers (1.1 to 1.2 mW in T2), the clock tree
(1.40 mW) and the flops (3.2 mW). No clock tree attempt was made, since the top's balance rests on
the tile's insertion.

Top overflow
============

In R8, 29 of the 90 tracks of the first global route lay at y 252 to 259 um in both north port
channels, on M3, M5 and M7. Of the 485 nets across y = 255.5 um in the west channel, 146 were the
second-link registers' wires down to their pins, 132 were issue-stage bits on repair buffer chains
and 155 the tiles' flush wires. Each issue register drives its bit to all eight tiles and sat high
in the north middle channel, so its bits entered each port channel above the link pins and ran
down through the pin zone to the band and the south links. Fencing the second-link registers at
their pins alone (N7) cut their crossings from 146 to 4, but the issue chains rose from 132 to 168
and the channels kept 37 tracks. Fencing the issue stage at the foot of the middle channel (N12)
cleared both channels, with the second-link registers still above their pins: 0 tracks there in
every one of 14 fenced runs, against 26 to 29 without the fence.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first global route (M2/M3/M4/M5/M6/M7 = total)
     - north port channels
   * - R8
     - release 1.3's top, rebuilt
     - 1/22/12/1/48/6 = 90
     - 29
   * - N0
     - R8 with the spares
     - 0/23/1/1/60/12 = 97
     - 26
   * - N1, N2
     - every link cell of a tile fenced beside its pins
     - placement failed (1,892 and 576 sites short)
     -
   * - N7
     - second-link registers fenced at their pins
     - 2/21/0/9/72/12 = 116
     - 37
   * - N12
     - the issue stage fenced 12 um high at the middle channel's foot
     - 2/3/4/0/72/5 = 86
     - 0
   * - N11, N14
     - the fence 20 and 14 um high
     - 119, 444
     - 0, 4
   * - N13, N18, N19
     - N12 with the gathers' floor at 50, 38, 46 um
     - 484, 161, 105
     - 1, 0, 0
   * - N15
     - N12 with one M6 strap in four over the bricks, on T2's views
     - 1/0/1/2/71/2 = 77
     - 0

The same settings gave first routes from 77 to 116 tracks on T2's views, and R9, on T3's views
with the grade's constraints in every stage, 210 (7/5/8/0/183/7), of which 141 are M6 over the
inner bricks (45 in the gap between ``u_brick1`` and ``u_brick5``, 39 over each of ``u_brick5`` and
``u_brick6``), where every M6 track carries the read data of four bricks to one gather. That is a
limit of the floorplan, which revision B keeps as 1.1's, and it stays open. Detailed routing ended
with no violation.

With the grade's constraints now read by the clock and route stages (before, R8's timed at
941 ps), R9 left routing at +17.0 ps at SS, and its timing ECO moved one cell and one SRAM clock
leaf to SLVT, against R8's 1,044 cells.

Skew
====

Both grade levels missed skew against release 1.3 (T3 19.1 ps against T2 15.6 ps, R9 34.0 ps
against R8 27.0 ps, registers' spread at SS by the clock figures). The cause was read on 25
December, after revision B's layouts had gone into the release run of 1.4, from each register's
clock arrival and clock path in T2, T3, R8 and R9 (the per-register figures give the reports'
spreads to 0.1 ps).

In T3 the excess is 64 registers behind two clock gates of lanes 3 and 7 in the tile's west strip
(``u_window.g_lane[7].u_lane.g_group[0].u_copy_gate`` and
``u_window.g_lane[3].u_lane.g_group[0].u_window_gate``), the tile's only registers at depth 8: the
tree builder split each group of 32 into three leaves behind one more BUFx10 (26.8 ps), and
clocked the gate only 14.4 ps earlier. They arrive 10 to 12 ps over the mean; without them the
spread is 15.1 ps. The tree is balanced once, on placement estimates, and routing then speeds up
branches with long wires (about 2.3 ps per 100 um of clock wire) more than this branch, which is
mostly cell delay: the spread went from 17.7 ps at the clock stage to 19.1 ps routed (T2: 16.9 to
15.6). Every clock cell is RVT in both tiles, no register or clock cell moved after the tree, the
spares push no clock cell aside, and the SLVT swaps and hold buffers after the tree are on no clock
path. In R9 the trees are equal to R8's at the clock stage (19.9 against 19.4 ps) and all the rise
is at routing (+14.1 against +7.6 ps): R9's gated groups are spread wider, the worst
``u_merge3.u_ghost_gate``, whose 128 registers stand in two clusters about 70 um apart with 489 um
of clock net behind the gate against 160 um in R8, and are the top's latest (+17.7 ps over the
mean). Neither tail is useful skew: the latest and earliest registers keep at least 21.7 ps of
setup in the tile and 62 ps at the top.

Three attempts at the tile's cause were run on copies of T3's placed and clocked databases in a
scratch folder (two threads, the grade's own stages from placement to detailed route; the stock
settings gave T3 again, 19.2 ps). The figure is the registers' spread at SS, routed and extracted:

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - depth of the late groups
     - skew, routed
     - setup at SS, hold at FF
   * - 1, the tree builder's leaf slew
     - a target leaf slew of 47 ps, just above T3's largest register slew (46.3 ps), with sink
       clustering and clock net repair in the tile's clock-stage arguments
     - 6, as every register
     - 15.2 ps
     - +11.2 ps, +10.1 ps
   * - 2, the two late branches rebuilt after the tree
     - a clock-stage hook that finds the gates whose registers sit one level deeper than their
       siblings and gives each group one BUFx24 leaf under its gate, before the SLVT swaps and the
       hold repair
     - 7
     - 15.4 ps
     - +15.0 ps, +9.6 ps
   * - 3, the tree repaired after routing
     - the router's clock-tree repair on extracted parasitics, on the routed database
     - 8
     - 19.2 ps (its one round gave 48.0 ps and was undone: it counts the register-to-gate pair
       as skew, 42.2 ps, so it cannot aim at the registers' spread)
     - unchanged

Attempts 1 and 2 bring the tile under release 1.3's 15.6 ps with setup and hold kept; both are
settings of the grade alone, so the base stays byte-identical. Attempt 1's leaf slew is an option of
the router's own, so its line would stand in ``tools/``; attempt 2 keeps to OpenROAD's commands
but fixes the leaf cell. Neither was run to a final layout, views, sign-off or power windows, hold
after attempt 2 (+9.6 ps) is under the grade's 10 ps repair margin, and the top was not laid out on
such a tile, so release 1.4 carries T3 and R9 as they are and the skew rows stay in
``signoff/pending``, with the fix named for the next layout. Two side findings of the same reading:
the tile's spare plan names its groups by T2's lanes, and in T3 lanes 3 and 7, not 2 and 6, sit in
the west strip; and the clock figures follow only BUF and INV cells behind a gate, so T2's 11
registers behind a CKINVDCx5p33 count as free (the spreads do not change). A third, from the
clock stage's log of T3: the SLVT swap after the tree keeps each cell's size, so five cells that
synthesis had mapped to the xp sizes, which the layout's repairs may not use, became SLVT cells of
those sizes (four NAND2xp67 and NOR2xp67, one INVxp33; the router warns of each).

Spares
======

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area
     - greatest reach from a logic cell
     - farthest from its planned point
   * - T3
     - 8
     - 72
     - 8.9 um2
     - 51.1 um
     - 0.72 um
   * - R9
     - 90
     - 1,170
     - 158.8 um2
     - 123.3 um (the north port channels)
     - 0.92 um

``make spare-check-tile-1200-final spare-check-top-1200`` on the routed layouts: every spare in
place, fixed, tied, off the chains, of its planned master. The spare maps are
``doc/images/pmd_tile_1200_spares.png`` and ``doc/images/pmd_top_1200_spares.png``.

State
=====

T3's sign-off (``make signoff-tile-1200``, 25 December) gave SIGNOFF PASS with 27 checks: setup
+18.0 ps at SS, hold +9.8 ps at FF, 11.44 mW in the deposit window, drop 0.25%, skew 19.3 ps by
sign-off's measure, 28,136 cells. Its equivalence with the synthesized netlist rests on random
cycles for 358 of 11,981 compare points (the charge-velocity products), as sign-off notes.

R9's first sign-off run passed 28 checks and failed ``levels``: it was started before T3's own
run had finished, so no tile run had yet judged that GDS. ``--only levels`` then passed, and the
whole run was made again after T3's, and gave SIGNOFF PASS with 29 checks: setup +12.1 ps at SS,
hold +8.5 ps at FF, shift setup +123.2 ps, 249.4 mW in the deposit window with each tile charged
12.0 mW, drop 2.32%, skew 32.3 ps by sign-off's measure, port skew 17.3 ps, 58,046 cells, no
router violation. ``make ir-split-1200`` then failed on the tile's charge alone, since T3 draws
11.44 mW and the charge is the tile's power rounded up to 0.5 mW. With the charge set to 11.5 mW,
sign-off's power and drop checks were run again (``--only power,ir``): 245.4 mW in the deposit window, drop 2.03% VDD
and 2.32% VSS at the top, 2.28% and 2.57% with the tile's 0.25% (``make ir-split`` on that run:
IR SPLIT PASS).

The grade's checks on T3 and R9: ``make cell-mix-1200`` (SLVT 7.6% and 6.9%, 11 SLVT flops at the
top, 1 SLVT SRAM clock leaf), ``make flat-timing-1200`` (+10.9 ps setup at SS, +9.3 ps hold at FF,
accumulator loop +26.0 ps in each tile), ``make clock-figures-1200`` (skew 19.1 ps tile and 34.0 ps
top at SS, SRAM clock pins inside the registers' spread, gating setup +33.8 ps at SS), ``make
scan-shift-1200`` (33 chains of 1,253 bits, no spare on a chain), the spare checks, and ``make
handoff-1200`` (every view read back; against 1.1's, the tile's 361 pins with 381 shapes and 16
ports, the top's 1,028 pins with 1,860 shapes, 514 field bus pins in order and 31 ports, all
equal). ``make targets`` lists the open rows of the specification's pending list.

The release bars of the top, the power windows and the gate duty were not run on these working
builds; they were run in the release run of 1.4, which built T3 and R9 again from commit
``590d5c3`` with GDS byte-identical to these (sha256 prefixes 6d85eb19 and 6801976a) and gave every
figure above again (*Release run of 1.4*). The base's levels were rebuilt from commit ``4c5aa88`` in a working build
and their GDS came out identical to 1.3's (sha256 prefixes 753bd524, 9ee9c8de, 38959369).
