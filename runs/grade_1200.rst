================================
Closure of the 1.2 GHz grade
================================

The grade lays release 1.2's function out anew at 833 ps as ``pmd_tile_1200`` and
``pmd_top_1200`` (*Orizaba-PMD specification*, Timing budget of the 1.2 GHz grade). This record
gives the working runs of 24 December 2026 by class of violation, each with its cause, its fix and
the figures before and after. These are working runs; T2 and R8 are the layouts of release 1.3,
whose release run (*Release run of 1.3*) rebuilt both from a clean checkout of commit ``f56f55a``
with the same results (below, *State*).

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - level
     - what
   * - G1, C1
     - both
     - synthesis and placement at 833 ps, and the path classes at SS (the specification's budget)
   * - T1
     - tile
     - first layout: placement density 0.66, hold margin 5 ps
   * - T2
     - tile
     - density 0.63, hold margin 10 ps; the tile of every later top run
   * - R5
     - top
     - re-planned grid, SRAM clock leaves apart, routed on T1's views, timing ECO
   * - R6
     - top
     - R5 with the tiles charged 12.0 mW and the grid's new supply shapes kept off the outline,
       on T2's views, timing ECO with up to 20 paths an endpoint
   * - R7
     - top
     - R6's routed layout, with the timing ECO keeping 30 ps on the paths to the outputs and moving
       the last failing paths' registers and clock gates to LVT
   * - R8
     - top
     - R7's settings with each read data gather fenced 42 um above the foot of the bank band and
       every second M6 strap over the bricks cut out; the layout of release 1.3

Tile
====

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
     - before
     - after
   * - setup at placement
     - the selects' fan-out and two window bits through the adder
     - the clock stage's sizing and buffering
     - -54 ps placed
     - +16.7 ps at SS (T2 sign-off)
   * - global-route overflow
     - M4 over lane 2, where cells filled 75% of the area
     - placement density 0.66 to 0.63
     - 1 track (T1)
     - 0 (T2)
   * - hold at FF
     - scan paths inside the chains with the base's 5 ps margin
     - hold margin of 10 ps
     - +4.1 ps (T1)
     - +8.4 ps (T2)
   * - power in the deposit window
     - the repair of the placed miss: repair buffers from 1,634 to 2,961 cells, 1.19 to 2.00 mW
     - tried: power recovery after the tree (-0.04 mW), a setup margin (no change), density 0.75
       and padding (no better); missed
     - 11.54 mW (T1)
     - 11.69 mW (T2), against 11.0 mW

T2: SIGNOFF PASS (27 checks) and PASS under the release bars (28); 29,075 cells, RVT 15,642, LVT
13,433, SLVT 0; 60.8% placed; IR 0.21% against 0.3%; 6.61 mW over the whole run against 7.9 mW;
insertion 235.5 / 165.7 / 126.9 ps at SS / TT / FF and skew 15.6 ps at SS by ``make clock-figures-1200``
in the release run of 1.3 (sign-off's skew 15.9 ps).

Top
===

.. list-table::
   :header-rows: 1

   * - class
     - cause
     - fix
     - before
     - after
   * - static drop with the grade's loads
     - V5 and M5 into the tiles' pins carry 1.4 of the 2.66 points
     - M6 straps of the tiles' own at 6 um, the M7 straps moved off the tiles' edges
     - 2.66% / 2.67% at the floorplan
     - 1.99% / 2.29% (R5 sign-off); 1.99% / 2.30% with tiles at 12.0 mW (R6 sign-off's IR check)
   * - skew and SRAM clock pins
     - in 1.1 four SRAM leaves hung on one parent net, which made it the slowest of the tree: its
       own flops came last (sign-off's skew 33.8 to 42.1 ps) and the SRAMs up to 24 ps late
     - at most two SRAM leaves a parent net, a large leaf buffer beside each pin, a relay for a far
       SRAM
     - 43.8 ps by the project's clock figures, 42.1 ps by sign-off's; SRAMs 24 ps after the
       latest register (1.1)
     - 30.0 ps by the project's clock figures, SRAMs at 468.4 to 485.3 ps inside the registers'
       459.0 to 489.0 ps (R5); 27.0 ps and 25.3 ps by sign-off's, SRAMs inside (R8, release run
       of 1.3)
   * - setup after routing
     - the readout's handshake (``rd_ready`` to ``rd_last``), the maxima's gate enables, the feeder's
       entry registers behind their hold buffers
     - timing ECO on the routed database: swaps to SLVT on paths under +5 ps, kept only where hold
       at FF holds
     - -4.8 ps on 17 endpoints (R5), -66.8 ps (R6)
     - +8.5 ps (R5 sign-off); +4.8 ps (R6 sign-off's slack check), 1,874 cells swapped
   * - flat timing of the outputs
     - flat timing counts the port budgets from the register nearest the mean arrival of all
       registers, the tiles' too, which the grade's tree clocks 11.7 ps ahead of the top's own at SS
       (488.7 against 500.4 ps), so an output's budget starts earlier there than in the top's own
       timing
     - the timing ECO keeps 30 ps at SS on every path to an output in the top's own reading (88
       cells to SLVT on 41 paths), so that the outputs hold in either reading
     - -19.5 ps flat, ``u_field_bus.east_north[91]`` to ``fb_out_data[91]`` (R6)
     - +2.7 ps flat, the readout's reset synchronizer to ``rd_valid`` (R7)
   * - the last setup misses after the swaps
     - four paths with no combinational cell left to swap, from the readout's ``own_taken`` to a
       word gate's enable (-4.5 ps in the router's own timing and in flat timing, +4.8 ps in R6's
       sign-off) and to ``sum_high[255]``
     - their launching registers and end gates from RVT to LVT, as the Vt plan allows (six cells)
     - -4.5 ps (R6, the ECO's own reading)
     - +5.2 ps (R7, the ECO's own reading); gating setup +5.2 ps at SS by ``make clock-figures-1200``
   * - abstract's supply pins
     - the tiles' new M6 straps reached the outline at the outer tiles: 50 / 48 M6 shapes against
       1.1's 34 / 32
     - straps cut back to their outermost via inside the die, on the mesh's places
     - unequal (R5)
     - 34 / 32, equal to 1.1's on the floorplan (R6); not yet written from R6's routed database
   * - global-route overflow
     - M6 over the inner banks carries the read data of four bricks to the gather (576 wires) and
       the merges' ghost fields across the centre. Every brick's read data pins lie in the lowest
       37 um of the band, and the placer put the gathers at the same height, so the M6 rows there
       were full (1,285 of 1,354 tracks across ``u_brick6``'s pin edge) while those above were half
       used. The readout's brick sums and queue words (about 1,200 cells) spilled into the south
       port channels (78 tracks).
     - five floorplan trials (bricks flipped, gather in the inner gap, bricks facing the gathers)
       made it worse (596 to 1,861). Then (R8) each gather fenced from 42 um above the band's foot,
       so that the read data climbs beside the banks and crosses on the emptier rows, and every
       second M6 strap over the bricks cut out (M6 over the bricks at 24 um), which adds 15 to 45
       tracks a line; the readout's cells then fill the freed foot of the gather gaps
     - 402 (1.1)
     - 280 (R5), 256 (R6, R7), 90 (R8: M6 48, M3 22, M4 12, M7 6); missed. The rest is 29 tracks in
       the north port channels, where 179 of the feeder's 204 second-link registers sit above their
       pins, about 33 on M6 over the bricks, and 16 on M4 in the south channel beside ``u_tile5``
   * - particle link hold padding
     - the minimum input delay of 0 ps with registers clocked after the mean arrival
     - tried: early leaves (none within 25 um), early leaf buffers (slowed their parents), a 5 ps
       flat hold allowance (worse setup); missed, the link meets its budget with the buffers
     - up to 4 buffers a path (1.1)
     - up to 6; 400 of 450 paths padded (R5)

The trials towards R8 were judged at the first global route (step 5_1), each from the same
synthesized netlist and tile views, with the overflow by region and net from
``scripts/congestion_nets.tcl`` and ``scripts/congestion_map.py``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - overflow (M2 / M3 / M4 / M5 / M6 / M7)
     - setup after the tree (ps)
     - drop at the floorplan, VDD / VSS
   * - R6
     -
     - 256 (9 / 35 / 16 / 22 / 122 / 52)
     - +12.7
     - 1.995% / 2.295%
   * - 1
     - M6 straps cut over each brick's lowest 42 um
     - 387 (M6 237); the freed rows filled with the same traffic
     - +4.5
     -
   * - 2
     - gathers fenced from 42 um above the band's foot
     - 121 (1 / 20 / 3 / 12 / 78 / 7)
     - +7.8
     - grid unchanged
   * - 3 (R8)
     - 2, and every second M6 strap over the bricks cut out
     - 90 (1 / 22 / 12 / 1 / 48 / 6), the same in a repeat
     - +3.8
     - 1.997% / 2.322%
   * - 3, seed 2
     - placement seed 2, for robustness only
     - 87 (1 / 14 / 3 / 4 / 60 / 5)
     - +7.2
     -
   * - 4
     - 3, and the field bus's strip kept 60 um from the band
     - 348 (M6 304)
     - +10.2
     -

The drop of trial 3 is the floorplan analysis (``make drop-top-1200``) with the grade's loads; the
bricks' own drop rose from 0.64 to 0.84% to 0.98 to 1.16%, below the previous banks' 2.0 and 2.3%,
which stay the worst. Trial 4's result could not be told apart from an unlucky placement in the time
and was dropped.

R5 (before its supply pins and tile charge were mended): the sign-off passed every check but
``record`` (it was run without ``--record``): setup +8.5 ps at SS, hold +10.3 ps at FF; flat timing
+5.8 / +8.1 ps with the accumulator loop at +33.2 ps in each of the eight tiles; 54,805 cells, 4.4%
SLVT; own logic 31.0 mW in the deposit window.

State
=====

R7 (``make signoff-top-1200`` on 24 December) gave SIGNOFF PASS with 29 checks: setup +4.3 ps at
SS, hold +8.6 ps at FF, IR 1.99% VDD and 2.30% VSS, 55,859 cells with 7.1% SLVT; its flat timing
read +2.7 ps setup and +8.1 ps hold, its gating check +5.2 ps at SS, its skew 34.4 ps at SS, and
its routed abstract's pins and shapes, supplies included, equalled 1.1's in ``make handoff-1200``.

R8 is the grade's top of commit ``4429616``, built and signed off on that commit's files in a
working build. The release run of 1.3, on commit ``f56f55a``, rebuilt it from a clean checkout and
gave every figure of this table again, to the digit shown, with the same first global route; the
source column names the make target, which that run ran too. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - R8
     - source
   * - sign-off
     - SIGNOFF PASS, 29 checks (record not applicable, run with ``--record``)
     - ``make signoff-top-1200``
   * - setup, ``func``, SS / TT / FF
     - +13.3 / +118.8 / +164.0 ps, TNS 0
     - sign-off
   * - hold, ``func``, SS / TT / FF
     - +27.8 / +17.9 / +9.3 ps
     - sign-off
   * - setup, ``shift``, SS
     - +39.1 ps (the reset's path delay bound into a merge's synchronizer)
     - sign-off
   * - flat timing, setup at SS / hold at FF
     - +4.4 ps (``rd_data[115]``) / +0.8 ps (``fb_in_data[175]`` into the field bus's west stage)
     - ``make flat-timing-1200``
   * - accumulator loop, flat, each of the eight tiles
     - +33.2 ps at SS
     - ``make flat-timing-1200``
   * - clock gating check, top's own gates
     - setup +8.2 ps at SS, hold +113.0 ps at FF
     - ``make clock-figures-1200``
   * - insertion of the top's own registers, SS / TT / FF
     - 537.6 / 382.3 / 294.5 ps; the tiles' registers 19.4 / 14.0 / 10.2 ps ahead
     - ``make clock-figures-1200``
   * - skew at SS; SRAM clock pins
     - 27.0 ps by the project's figures (1.1: 43.8), 25.3 ps by sign-off's (1.1: 42.1); SRAMs at
       528.8 to 548.5 ps, inside the registers' 526.2 to 553.2 ps
     - ``make clock-figures-1200``
   * - cells; Vt shares
     - 55,828; RVT 84.7%, LVT 8.0%, SLVT 7.3%
     - ``make cell-mix-1200``
   * - SLVT flops and clock buffers
     - six reset synchronizers' second stages (five merges', the readout's), two SRAM clock leaves
     - ``make cell-mix-1200``
   * - utilization
     - 83.9% with the blocks
     - sign-off
   * - IR drop, VDD / VSS
     - top 1.98% / 2.31%, tile 0.21% / 0.21%, sum 2.19% / 2.52% (limits 2.7%, 0.3%, 3%)
     - ``make ir-split-1200``
   * - power, deposit window
     - 249.3 mW, own logic 32.4 mW
     - sign-off
   * - power, whole run and quiet window, own logic
     - 26.46 mW (target 27.1 mW), 14.32 mW; the tile 6.61 mW (target 7.9 mW) and 2.56 mW
     - ``make power-windows-1200`` at 833 ps
   * - scan shift
     - 33 chains of 1,253 bits without error
     - ``make scan-shift-1200``
   * - first global route
     - 90 tracks over the adjusted capacity (missed; 1.1: 402)
     - the flow's step 5_1
   * - router and deck violations
     - 0, 0
     - sign-off
   * - hand-off against 1.1
     - 1,028 pins with 1,860 shapes (supplies included), 31 ports of 1,026 bits and the 514 field
       bus pins in order, all equal; every view read back
     - ``make handoff-1200``

The tile is T2 (above). The pictures of both routed levels are ``doc/images/pmd_tile_1200.png``
and ``doc/images/pmd_top_1200.png``, drawn by ``make picture-tile-1200 picture-top-1200``.

The clock gates' duty on the workload at 833 ps (``make gate-duty-1200``, a run of the RTL) gives
the eight maximum gates 0.001 of the whole run and 0.000 of the deposit window, as at 941 ps. The
four-state reset run of the grade's RTL passed in the release run (``make reset-x-1200``), and the
release bars, the hand-off and the power windows of both levels were run there too; their results
are in *Release run of 1.3*.
