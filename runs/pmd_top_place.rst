=====================
Placement of the top
=====================

The top was taken through synthesis with the tile as a black box, the
floorplan, macro and pin placement, the power grid, scan replacement and
stitching, and global placement, on the views of the routed tile (LEF and SS
Liberty). Timing is at SS with 5% derates, 28 ps of setup uncertainty and
ideal clocks, on placement wire estimates. Every timing figure rests on the
tile's timing model and on the SRAMs' typical view derated by 10%, so it is an
estimate. Overflow comes from a global route
of the placed design on M2 to M7 with the platform's 0.25 layer adjustment
(``make congestion-top``). Runs P1 to P8 took the netlist that the RTL had at
the time. F0 to F2 placed one frozen netlist (35,083 cells), and F3 to F8 the
netlist of P7 and P8, so that only the layout differed. A run repeated on the
same inputs gave the same figures.

``make picture-top`` draws the placed design. The picture of P8, which this
record was read against, is not committed.

Tile insertion delay
====================

P1 gave each tile clock pin an ideal latency of -191 ps in the constraints,
the tile's insertion at SS. The timer already takes a block's clock pin early
by its view's ``max_clock_tree_path`` (launch) and ``min_clock_tree_path``
(capture), so the pin was advanced twice::

    -362.6  578.4   clock network delay (ideal)
            550.4 ^ u_tile6/clk (pmd_tile)

The latency was removed from P2 on. The flow now checks after synthesis that a
path launched by each tile starts at minus the view's insertion::

    tile: 8 clock pins at -191.03 ps, the view's insertion

Buffers kept by timed placement
===============================

In P2 the placer kept the buffers of its early timing rounds, 26,811 of them
(2,524 um², 53% of the cell area), standing where their cells had been at an
overflow of 0.3. Paths ran two to thirteen times their distance, and buffers
took 250 to 500 ps of the worst paths. Removing them from the P2 placement and
repairing on the final places (repair_design, then repair_timing) gave
-187.6 ps against -301.0 ps on the same netlist. From P3 on the placer keeps
none (``GPL_KEEP_OVERFLOW = 0``), repair runs after the scan chains are
stitched, and from P7 on the repaired design is legalized, because repair had
put a buffer beside an east port outside the die, where global routing stopped
(``GRT-0076``).

Fences tried and dropped
========================

With the netlist of P3 the feeder's pair registers were drawn among the eight
tiles, 316 um from the particle pins (part_data0 to u_feeder.head at
-63.1 ps). Fencing them under the pins fixed that path but crowded the routes
around the fence (151% in P4, 225% in P5). On the frozen netlist the fence in
the middle channel gained 4.6 ps and cost 5,815 more tracks of overflow (F1
against F0), and fencing the merges in their gaps gained 2.2 ps and cost
41,555 (F2). Neither is kept. The feeder rework in the RTL then moved its pair
queue next to the port.

M6 straps
=========

The overflow of P7 was 2,307 tracks on M6 of 3,201, in the band's centre. M6
is the only horizontal signal layer over the SRAMs, which block M1 to M4, and
the top's M6 straps, a VDD and VSS pair every 4.32 um, took 18% of its tracks.
A global route of P7 with M6's adjustment lowered from 0.25 to 0.16, as a
measure of what more tracks would give, fell to 423. The straps now keep to
the mesh pitch of 12.0 um, as M7 to M9 do. At 8.64 um (F4) the overflow was
1,775, at 12.0 um (F5, P8) 753. The straps only join M7 to the M5 straps of the
tiles and banks, and every tile M5 strap still meets one every 12 um.

Paths left to the RTL
=====================

The paths whose logic or unregistered ports alone missed the clock were handed
to the RTL with their start and end points: rd_ready
into the readout's queue control, the readout's output driven through its
queue select, the 64-bit brick sum, the merge add from bank read to bank
write, and the reset copies of the far tiles. With those changed (P7), the one
group left is the brick sum, 25 levels::

    count worst_slack buffer_ps cell_ps levels group
       11    -2.7   115.6   737.4  25  u_readout.f_brick[*] -> u_readout.brick_sum[*]

In P8 the worst path runs from one flop, u_grid_sequencer.sequencer_active,
to the addend enables of all eight merges. Repair buffered that net as a chain
of 36 BUFx12f cells, 750 ps from the flop to the last merge::

   12   -37.2    58.3   825.4  26  u_readout.f_brick[*] -> u_readout.brick_sum[*]
    7   -50.1     0.0   908.1  40  u_grid_sequencer.sequencer_active -> u_mergeN.addend[*]

A fanout limit for repair built trees instead and reached -12.3 ps at 16 and
-39.3 ps at 32 (F6, F7), but the extra buffers raised the overflow to 1,952
and 1,828, and at 64 (F8) the result was worse on both counts. No limit is
kept, and a copy of that flop for each merge is left to the RTL.

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - netlist (cells)
     - change
     - WNS (ps)
     - TNS (ns)
     - failing ends
     - overflow
   * - before
     - 29,745
     - provisional tile view, placer's buffers
     - -374
     - -81.2
     - 1,301
     - 22
   * - P1
     - 32,057
     - routed tile views, latency given twice, scan replaced and stitched
     - -312.9
     - -27.3
     - 644
     -
   * - P2
     - 32,016
     - latency given once
     - -301.0
     - -154.8
     - 1,718
     - 3,157
   * - P3
     - 31,646
     - repair on the final places
     - -63.1
     - -0.14
     - 6
     - 5,025
   * - P6
     - 35,083
     - feeder fence in the middle channel
     - -82.6
     - -4.53
     - 158
     - 6,666
   * - F0
     - 35,083
     - no unit fence
     - -52.8
     - -3.46
     - 180
     - 1,010
   * - F1
     - 35,083
     - feeder fence in the middle channel
     - -48.2
     - -3.49
     - 242
     - 6,825
   * - F2
     - 35,083
     - merges fenced in their gaps
     - -50.6
     - -2.41
     - 111
     - 42,565
   * - P7
     - 39,859
     - RTL paths reworked, no unit fence, legalized
     - -2.7
     - -0.019
     - 11
     - 3,201
   * - F6
     - 39,859
     - repair with a fanout limit of 16
     - -12.3
     - -0.091
     - 8
     - 1,952
   * - P8
     - 39,859
     - M6 straps at the mesh pitch
     - -50.1
     - -0.464
     - 26
     - 753

P8 in figures: die 266.544 x 343.44 um, 61,157 placed cells of 7,940.9 um²
(no taps), 35.6% of the core less the blocks, 84.1% with them, no SLVT cell,
every channel at most 11.664 um. Each core chain holds 211 or 212 top flops
ahead of its tile chain, and the APB chain 78. The top flow from synthesis to
the placed DEF took 43 s on six threads, and its early sign-off 84 s::

    PASS  sdc          21 of 21 items passed, 83 s
    SIGNOFF PARTIAL pmd_top (not signed off): 5 passed; not run: design, ...

What is open
============

Setup misses by 50.1 ps at the worst end, 3 ps beyond the aim of 47 ps, on
the chained fanout above. Global routing still overflows by 753 tracks, 632
of them on M6 in the band's centre, at 108% in the tightest place. Most nets
on the full edges are the banks' read data, which each brick sends to the
merges of its three ghost partners and to the readout, about 4,000 wires
across an 84 um band. The layout cannot shorten these. The drop analysis has
not run on the sparser M6 straps.

Timing at placement is at SS only, with ideal clocks, so hold, the FF corner,
shift mode and the tree's own skew are unchecked. Runs that differ only in the
scan ports' budgets (P6 and F1) parted by 34 ps, so a single run's WNS is good
to some tens of picoseconds. With 211 top flops ahead of each tile's chain of
about 950 the core chains hold about 1,160 flops, over the specification's
target of about 1,000, and the top's scan shift simulation, its equivalence
check, the crossing check of the stitched synchronizers and the drop analysis
with the assumed bumps have not run.
